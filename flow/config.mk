# Layout settings of the fbc block, by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design and inputs
export DESIGN_NAME = fbc
export DESIGN_NICKNAME = fbc
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/fbc.v
export SDC_FILE ?= $(FLOW_DIR)/fbc_flow.sdc
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/fbc_func.sdc
export CONSTRAINTS_FILE = $(SDC_FILE)
# The one layout serves both speed grades and is built for the faster one's core period, in ps.
export CORE_PERIOD = 909
export NUM_CORES = 4

# Libraries: LVT first, so that flops and clock buffers are LVT
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
MACRO_MASTERS = fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, so repair must never size a flop into it.
# The platform sets this list with a plain assignment, which the override outlasts.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# The outline was fixed at RTL freeze, where the synthesized cells and macros took 46% of the core
# at 1.6:1 with a margin of four rows. Release 2.0's clock gates take cells off and leave it as it is.
export DIE_AREA = 0 0 148.176 92.610
export CORE_AREA = 1.728 1.080 146.448 91.530
export MACRO_CHANNEL = 6

# Placement
export PLACE_DENSITY = 0.60
# Timing weights the nets, but the placer's own repair, which buffered long
# nets of a half-spread placement and nearly doubled the cell count, stays off.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# Repairs keep a fifth of each slew limit in hand, because routed wires come out slower
# than the placement and global route estimates.
export SLEW_MARGIN = 20
export SCAN_CHAINS = 16

# Clock tree and repair
# LVT buffers only. The trunk rules are given by the hook after the tree, so the builder adds
# none of its own. Its skew and slew aims are among the tools' settings.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -apply_ndr none $(PNR_CTS_ARGS) \
  -sink_clustering_size 24 -sink_clustering_max_diameter 25 -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Setup margins by stage, each the sign-off aim of +50 ps with what that stage's estimate has
# been seen to lose by sign-off (plan, Cycle budget). On global routes the slack above the ECO
# round's margin is then given back for power.
export SETUP_SLACK_MARGIN = 50
# Hold repair stops at 8% of the instances in new buffers, which at their size is far less than
# 8% of the cell area.
export HOLD_BUFFER_PERCENT = 8
export TNS_END_PERCENT = 100

# Routing
export ROUTE_SETUP_SLACK_MARGIN = 60
export ECO_SETUP_SLACK_MARGIN = 50
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# The trunk is routed alone first and its pieces below M6 are judged by the project's trunk
# check, which reads the cell views of every Vt.
export TRUNK_CHECK_LEFS = $(foreach flavor,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(ADDITIONAL_LEFS)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# Final reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
