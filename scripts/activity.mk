# Clock gates on the bench's workload, in a gate netlist against the RTL

GATED_ACTIVITY_DIR ?= $(CHECKS_DIR)/gated_activity
GATED_ACTIVITY_NETLIST ?= $(CHECKS_DIR)/netlist/fbc.v
GATED_ACTIVITY_RTL ?= rtl
GATED_ACTIVITY_SECONDS ?= 900

# Gates whose enable is never high on the workload, which then must show no edge in either run.
# The write master's W buffer entries are written only while m_axi_wready stalls the output, and
# the workload's slave never stalls it.
GATED_ACTIVITY_IDLE ?= u_axi_writer.g_w_entry[0].u_gate.u_cell u_axi_writer.g_w_entry[1].u_gate.u_cell

GATED_ACTIVITY_DESIGN = python3 -c 'import json; design = json.load(open("design.json")); print(*$(1))'
GATED_ACTIVITY_RTL_FILES = $(patsubst rtl/%,$(GATED_ACTIVITY_RTL)/%,$(shell $(call GATED_ACTIVITY_DESIGN,design["files"])))
GATED_ACTIVITY_BENCH = $(shell $(call GATED_ACTIVITY_DESIGN,design["bench"]["files"]))
GATED_ACTIVITY_MONITOR = tests/activity/fbc_gate_activity.sv

# One workload run of the bench, passing only on its own verdict. The simulator's closing lines
# start with a dash and the counters' lines with GATE, so both are skipped.
define gated_activity_run
	start=$$SECONDS; \
	timeout $(GATED_ACTIVITY_SECONDS) $(GATED_ACTIVITY_DIR)/$(1)/fbc_tb +test=workload $(SIM_ACTIVITY_RUN_ARGS) \
	    > $(GATED_ACTIVITY_DIR)/$(1).log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^- \|^GATE ' $(GATED_ACTIVITY_DIR)/$(1).log | tail -1); \
	echo "workload on $(2): exit $$status in $$((SECONDS - start)) s, last line: $$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	    || { echo "check-gated-activity: FAIL, the run on $(2) did not pass"; exit 1; }
endef

.PHONY: check-gated-activity
check-gated-activity: $(GATED_ACTIVITY_NETLIST) $(CHECK_CELL_MODELS)
	rm -rf $(GATED_ACTIVITY_DIR)
	mkdir -p $(GATED_ACTIVITY_DIR)

	@# RTL run, which names every clock gate and gives its enable count
	$(SIM_ACTIVITY_BUILD) --Mdir $(GATED_ACTIVITY_DIR)/rtl -o fbc_tb $(GATED_ACTIVITY_RTL_FILES) \
	    $(wildcard rtl/models/*.sv) $(GATED_ACTIVITY_BENCH) $(GATED_ACTIVITY_MONITOR) \
	    tests/activity/fbc_gate_rtl_binds.sv > $(GATED_ACTIVITY_DIR)/rtl_build.log 2>&1 \
	    || { tail -20 $(GATED_ACTIVITY_DIR)/rtl_build.log; exit 1; }
	@$(call gated_activity_run,rtl,the RTL in $(GATED_ACTIVITY_RTL))

	@# Gate netlist run, with our own models of the sequential cells and clock gates
	$(SIM_ACTIVITY_BUILD) --Mdir $(GATED_ACTIVITY_DIR)/gates -o fbc_tb $(GATED_ACTIVITY_BENCH) \
	    tests/scan/fbc_scan_cells.sv $(CHECK_CELL_MODELS) $(wildcard rtl/models/*.sv) $(GATED_ACTIVITY_NETLIST) \
	    $(GATED_ACTIVITY_MONITOR) tests/activity/fbc_gate_cell_binds.sv > $(GATED_ACTIVITY_DIR)/gates_build.log 2>&1 \
	    || { tail -20 $(GATED_ACTIVITY_DIR)/gates_build.log; exit 1; }
	@$(call gated_activity_run,gates,$(GATED_ACTIVITY_NETLIST))

	python3 tests/activity/gate_activity.py $(GATED_ACTIVITY_NETLIST) $(GATED_ACTIVITY_DIR)/gates.log \
	    $(GATED_ACTIVITY_DIR)/rtl.log $(GATED_ACTIVITY_DIR)/gates.txt \
	    $(if $(strip $(GATED_ACTIVITY_IDLE)),--idle $(GATED_ACTIVITY_IDLE)) \
	    > $(GATED_ACTIVITY_DIR)/verdict.txt; \
	status=$$?; cat $(GATED_ACTIVITY_DIR)/gates.txt $(GATED_ACTIVITY_DIR)/verdict.txt; exit $$status
