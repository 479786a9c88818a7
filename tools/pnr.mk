# Place and route: laypnr runs the layout flow in OpenROAD's place, and the flow's own scripts

PNR_EXE ?= $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -no_splash -exit
FLOW_TOOL_ARGS += OPENROAD_EXE=$(PNR_EXE)

# Hooks with the layout tool's own commands, which the flow's scripts source
export PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)

# laypnr's own options of the tree builder. It keeps about 33 ps of the skew limit back for
# routing, so the limit is set above the 40 ps target to leave it room to balance. It aims the
# slew at leaf nets well under the 50 ps limit, because it leaves some leaf nets over its aim.
export PNR_CTS_ARGS := -no_inverters -max_skew 42 -max_slew 30

# The stages that read these settings rerun when this file changes
PNR_SETTINGS := $(abspath tools/pnr.mk)
