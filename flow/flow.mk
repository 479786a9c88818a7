# Layout flow: each stage reruns when the content of its inputs or settings changes

FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fbc/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_NETLIST ?= build/synth/fbc.v

# The core period that the layout is built for, which synthesis and the ECO round take too
LAYOUT_CORE_PERIOD := $(shell awk '$$1 == "export" && $$2 == "CORE_PERIOD" { print $$4 }' flow/config.mk)
$(if $(LAYOUT_CORE_PERIOD),,$(error flow/config.mk sets no CORE_PERIOD))
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) $(FLOW_TOOL_ARGS)

# Inputs of each stage besides its settings
FLOW_FLOORPLAN_FILES = $(FLOW_NETLIST) $(wildcard constraints/*.sdc constraints/*.tcl) \
  flow/fbc_flow.sdc flow/pins.tcl flow/floorplan.tcl flow/query.tcl \
  flow/scan.tcl flow/post_floorplan.tcl flow/pdn.tcl
FLOW_PLACE_FILES = flow/post_global_place.tcl flow/placement_checks.tcl
FLOW_CTS_FILES = flow/pre_cts.tcl flow/post_cts.tcl flow/clock.tcl $(PNR_HOOKS) $(PNR_SETTINGS)
FLOW_ROUTE_FILES = flow/pre_global_route.tcl flow/post_global_route.tcl flow/post_route_report.tcl flow/clock.tcl scripts/check_trunk.py \
  flow/trunk_route.tcl flow/pre_detail_route.tcl flow/post_detail_route.tcl $(PNR_HOOKS)
FLOW_FINAL_FILES = flow/pre_final_report.tcl

# A stage's stamp holds the hash of the previous stamp, the stage's files and
# its section of the settings, and is rewritten only when that hash changes.
# Settings ahead of the first stage heading belong to the floorplan.
FLOW_SECTIONS = Floorplan|Placement|Clock tree and repair|Routing|Final reports
define flow_stamp
$(FLOW_STAMPS)/$(1).sha256: $(if $(2),$(FLOW_STAMPS)/$(2).sha256) $(FLOW_$(3)_FILES) flow-always
	@mkdir -p $(FLOW_STAMPS)
	@{ $(if $(2),cat $(FLOW_STAMPS)/$(2).sha256;) cat $(FLOW_$(3)_FILES) /dev/null; \
	  awk 'BEGIN { section = "Floorplan" } /^# ($(FLOW_SECTIONS))$$$$/ { section = substr($$$$0, 3) } \
	    section == "$(4)"' $(FLOW_CONFIG); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call flow_stamp,floorplan,,FLOORPLAN,Floorplan))
$(eval $(call flow_stamp,place,floorplan,PLACE,Placement))
$(eval $(call flow_stamp,cts,place,CTS,Clock tree and repair))
$(eval $(call flow_stamp,route,cts,ROUTE,Routing))
$(eval $(call flow_stamp,final,route,FINAL,Final reports))

.PHONY: flow-always
flow-always:

# Stages
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha256
	$(FLOW_MAKE) do-yosys do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha256 $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_MAKE) do-place
	$(FLOW_MAKE) 3_place.odb.def
	mv $(FLOW_RESULTS)/3_place.odb.def $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha256 $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha256 $(FLOW_RESULTS)/4_cts.odb
	$(FLOW_MAKE) do-route

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sha256 $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish do-gds

.PHONY: floorplan place cts route final
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

# Floorplan and scan targets held against the placed design
FLOW_CHECK_DEF ?= $(FLOW_RESULTS)/3_place.def
.PHONY: check-floorplan
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	FLOW_CONFIG=$(FLOW_CONFIG) CHECK_DEF=$(FLOW_CHECK_DEF) \
	  CHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v CHECK_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# The same check on a copy of the placed layout whose die is one site wider must fail
.PHONY: check-floorplan-bad
check-floorplan-bad: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p build/checks/floorplan-bad
	awk '/^DIEAREA/ { $$7 = $$7 + 216 } 1' $(FLOW_CHECK_DEF) > build/checks/floorplan-bad/wider.def
	@grep -m1 '^DIEAREA' build/checks/floorplan-bad/wider.def
	if FLOW_CONFIG=$(FLOW_CONFIG) CHECK_DEF=build/checks/floorplan-bad/wider.def \
	  CHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v CHECK_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > build/checks/floorplan-bad/check.log 2>&1; then \
	  echo "check-floorplan-bad: FAIL, the check passed a changed outline"; exit 1; fi
	@grep '^FAIL: die' build/checks/floorplan-bad/check.log
	@echo "check-floorplan-bad: PASS, the check failed the changed outline"

# Placed netlist for the equivalence check
$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb flow/placed_netlist.tcl flow/query.tcl
	NETLIST_DATABASE=$< NETLIST_FILE=$@.part $(PNR_RUN) flow/placed_netlist.tcl > $(FLOW_WORK)/3_place_netlist.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/3_place_netlist.log; exit 1; }
	mv $@.part $@

.PHONY: netlist-placed
netlist-placed: $(FLOW_RESULTS)/3_place.v

# Hand-off views: GDS, abstract, Liberty and SPEF for each corner, netlist,
# constraints as the modes read them, and the pin order
VIEWS_DIR := build/views
# The released database is the routed block after its ECO round.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/fbc/eco
HANDOFF_RESULTS := $(ECO_RESULTS)
VIEWS_KIT := $(FLOW_HOME)/platforms/asap7
VIEWS_MACROS := fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64
views_liberty = $(foreach vt,LVT SLVT RVT,$(addprefix $(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_KIT)/lib/NLDM/$(macro).lib)
VIEWS_CORNERS := ss tt ff
views_role_ss := slow
views_role_tt := typical
views_role_ff := fast

# The timing models are written from the functional constraints without the port
# drivers, which the parent supplies itself.
$(VIEWS_DIR)/model_sdc/fbc_func.sdc: $(wildcard constraints/*.sdc constraints/*.tcl)
	rm -rf $(@D) && mkdir -p $(@D)
	cp constraints/*.sdc constraints/*.tcl $(@D)/
	sed -i '/^set_driving_cell /d' $(@D)/fbc_common.tcl
	! grep -n set_driving_cell $(@D)/*

FLOW_VIEWS_FILES = flow/views.tcl flow/views_extract.tcl flow/query.tcl
$(eval $(call flow_stamp,views,eco,VIEWS,Views))

# Parasitics from the routed DEF in the open extractor, with the kit's rules and cut resistances.
# The layout tool's own extractor gave 10% more capacitance on the same DEF and rules (61.44
# against 55.97 pF over all nets, runs/release_1.2), and the hand-off then read func setup at SS
# 20 ps worse than sign-off. One extraction serves every corner, since the kit has one set of rules.
$(VIEWS_DIR)/fbc.spef: $(HANDOFF_RESULTS)/6_final.odb $(FLOW_STAMPS)/views.sha256
	@mkdir -p $(@D)
	PLATFORM_DIR=$(VIEWS_KIT) EXTRACT_DEF=$(HANDOFF_RESULTS)/6_final.def EXTRACT_SPEF=$(abspath $@).part \
	  EXTRACT_UNITS_LIBERTY=$(VIEWS_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
	  openroad -no_splash -threads 1 -exit flow/views_extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }
	mv $@.part $@

$(VIEWS_DIR)/fbc_%.lib: $(HANDOFF_RESULTS)/6_final.odb $(VIEWS_DIR)/fbc.spef $(VIEWS_DIR)/model_sdc/fbc_func.sdc $(FLOW_STAMPS)/views.sha256
	@mkdir -p $(@D)
	cp $(VIEWS_DIR)/fbc.spef $(VIEWS_DIR)/fbc_$*.spef
	PLATFORM_DIR=$(VIEWS_KIT) VIEW_CORNER=$* VIEW_DIR=$(abspath $(@D)) VIEW_DATABASE=$< \
	  VIEW_LIBERTY="$(call views_liberty,$(shell echo $* | tr a-z A-Z))" \
	  VIEW_SDC=$(abspath $(VIEWS_DIR)/model_sdc/fbc_func.sdc) SIGNOFF_ROLE=$(views_role_$*) CORE_PERIOD=$(LAYOUT_CORE_PERIOD) \
	  $(PNR_RUN) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

$(VIEWS_DIR)/fbc.lef $(VIEWS_DIR)/fbc.v $(VIEWS_DIR)/fbc_pins.txt: $(VIEWS_DIR)/fbc_ss.lib

$(VIEWS_DIR)/fbc.gds: $(HANDOFF_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.gds $@

$(VIEWS_DIR)/sdc/fbc_func.sdc: $(wildcard constraints/*.sdc constraints/*.tcl)
	rm -rf $(@D) && mkdir -p $(@D)
	cp constraints/*.sdc constraints/*.tcl $(@D)/

.PHONY: views
views: $(VIEWS_DIR)/fbc.gds $(VIEWS_DIR)/fbc.lef $(VIEWS_DIR)/fbc.v $(VIEWS_DIR)/fbc_pins.txt \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fbc_$(corner).lib) $(VIEWS_DIR)/sdc/fbc_func.sdc
	@ls -l $(VIEWS_DIR)

# ECO round on the routed block, as a flow variant of its own whose final
# report and GDS the flow then writes as for the base variant
flow_setting = $(shell $(FLOW_MAKE) print-$(1) | sed -n 's/^$(1): //p')

FLOW_ECO_FILES = flow/eco.tcl flow/clock.tcl flow/trunk_route.tcl flow/query.tcl scripts/check_trunk.py $(PNR_HOOKS)
$(eval $(call flow_stamp,eco,final,ECO,ECO))

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco.sha256
	@mkdir -p $(@D)
	PLATFORM_DIR=$(VIEWS_KIT) ECO_DATABASE=$< ECO_OUTPUT=$@.part \
	  ECO_SLOW_LIBERTY="$(call views_liberty,SS)" ECO_FAST_LIBERTY="$(call views_liberty,FF)" \
	  CONSTRAINTS_FILE=$(abspath flow/fbc_flow.sdc) FUNCTIONAL_SDC=$(abspath constraints/fbc_func.sdc) \
	  CORE_PERIOD=$(LAYOUT_CORE_PERIOD) \
	  DONT_USE_CELLS="$(call flow_setting,DONT_USE_CELLS)" FILL_CELLS="$(call flow_setting,FILL_CELLS)" \
	  HOLD_BUFFER_PERCENT="$(call flow_setting,HOLD_BUFFER_PERCENT)" \
	  SETUP_SLACK_MARGIN="$(call flow_setting,ECO_SETUP_SLACK_MARGIN)" \
	  NUM_CORES="$(call flow_setting,NUM_CORES)" RESULTS_DIR=$(@D) TECH_LEF="$(call flow_setting,TECH_LEF)" \
	  TRUNK_CHECK_LEFS="$(call flow_setting,TRUNK_CHECK_LEFS)" \
	  $(PNR_RUN) flow/eco.tcl > $(FLOW_WORK)/eco.log 2>&1 || { tail -20 $(FLOW_WORK)/eco.log; exit 1; }
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv $@.part $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.odb
	@grep '^ECO:' $(FLOW_WORK)/eco.log

# Layout picture of the routed block
FLOW_PICTURE ?= doc/layout.png
.PHONY: picture
picture: $(HANDOFF_RESULTS)/6_final.odb
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(HANDOFF_RESULTS)/6_final.def \
	  PICTURE_FILE=$(abspath $(FLOW_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl
