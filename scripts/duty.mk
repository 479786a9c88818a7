# Enable duty of the register groups and clock gates on the bench's workload

DUTY_DIR ?= build/duty
DUTY_RTL ?= rtl
DUTY_TEST ?= +test=workload
DUTY_DESIGN = python3 -c 'import json; design = json.load(open("design.json")); print(*$(1))'
DUTY_FILES = $(patsubst rtl/%,$(DUTY_RTL)/%,$(shell $(call DUTY_DESIGN,design["files"]))) \
    $(wildcard rtl/models/*.sv) $(shell $(call DUTY_DESIGN,design["bench"]["files"])) \
    tests/duty/fbc_duty_count.sv tests/duty/fbc_duty_gate.sv tests/duty/fbc_duty.sv

.PHONY: duty
duty:
	@mkdir -p $(DUTY_DIR)
	$(SIM_DUTY) --top fbc_tb $(DUTY_FILES) $(DUTY_TEST) > $(DUTY_DIR)/sim.log 2>&1 \
	    || { tail -20 $(DUTY_DIR)/sim.log; echo "duty: FAIL, the run ended with an error"; exit 1; }
	@grep -qx 'BENCH PASS' $(DUTY_DIR)/sim.log || { tail -20 $(DUTY_DIR)/sim.log; echo "duty: FAIL, no BENCH PASS"; exit 1; }

	@# Both tables, rows in name order
	@{ echo "Register groups: cycles with the load enable true, $(DUTY_TEST), RTL from $(DUTY_RTL)"; \
	   printf '%-5s %-32s %5s %9s %9s %7s\n' Clock Group Regs Enabled Cycles 'Duty %'; \
	   grep '^DUTY ' $(DUTY_DIR)/sim.log | cut -c6- | LC_ALL=C sort -V; \
	   echo; \
	   echo "Clock gates: cycles with the gate enable true"; \
	   printf '%-48s %9s %9s %7s\n' Gate Enabled Cycles 'Duty %'; \
	   grep '^GATE ' $(DUTY_DIR)/sim.log | sed -e 's/fbc_tb\.dut\.//' -e 's/\.u_duty / /' \
	       | awk '{ printf "%-48s %9s %9s %7s\n", $$2, $$3, $$4, $$5 }' | LC_ALL=C sort -V; \
	 } > $(DUTY_DIR)/duty.txt

	@# Every group and every gate must have been clocked
	@groups=$$(grep -c '^DUTY ' $(DUTY_DIR)/sim.log); gates=$$(grep -c '^GATE ' $(DUTY_DIR)/sim.log); \
	  idle=$$(grep '^DUTY \|^GATE ' $(DUTY_DIR)/sim.log | awk '$$(NF-1) == 0' | wc -l); \
	  if [ $$groups -eq 0 ] || [ $$gates -eq 0 ] || [ $$idle -ne 0 ]; then \
	    echo "duty: FAIL, $$groups groups and $$gates gates counted, $$idle never clocked"; exit 1; fi; \
	  echo "duty: PASS, $$groups groups and $$gates gates in $(DUTY_DIR)/duty.txt"
