# Place and route: laypnr runs the layout flow in OpenROAD's place, and the flow's own scripts

PNR_EXE ?= $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -no_splash -exit
FLOW_TOOL_ARGS += OPENROAD_EXE=$(PNR_EXE)

# Hooks with the layout tool's own commands, which the flow's scripts source
export PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)
