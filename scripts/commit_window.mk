# Enable and commit order across the register crossing

COMMIT_WINDOW_DIR ?= build/checks/commit-window
COMMIT_WINDOW_BENCH = tests/commit_window/fbc_commit_window_tb.sv
COMMIT_WINDOW_FILES = $(1)/fbc_pkg.sv $(1)/fbc_apb_regs.sv $(1)/fbc_sync.sv $(1)/fbc_clock_gate.sv \
    $(COMMIT_WINDOW_BENCH)

# Each patched copy must fail in its own scenario, named by the first word of the bench's lines
COMMIT_WINDOW_BAD ?= enable_from_register:window request_from_made:power-on same_edge:window same_edge:power-on

# Runs the bench on the RTL in $(1) with its log in $(2)/sim.log, and sets status to PASS, FAIL,
# TIMEOUT, MISSING, UNPARSED or CRASH. FAIL needs the bench's own last line, so that a run cut
# short never counts as a failure found.
define commit_window_run
mkdir -p $(2); \
rc=0; \
timeout 300 $(SIM_FOUR_STATE) --top fbc_commit_window_tb $(call COMMIT_WINDOW_FILES,$(1)) \
    > $(2)/sim.log 2>&1 || rc=$$?; \
last=$$(grep -E '^COMMIT WINDOW (PASS|FAIL)$$' $(2)/sim.log 2>/dev/null | tail -n 1); \
if [ $$rc -eq 124 ]; then status=TIMEOUT; \
elif [ ! -s $(2)/sim.log ]; then status=MISSING; \
elif [ -z "$$last" ]; then status=UNPARSED; \
elif [ "$$last" = "COMMIT WINDOW PASS" ] && [ $$rc -eq 0 ]; then status=PASS; \
elif [ "$$last" = "COMMIT WINDOW FAIL" ] && [ $$rc -eq 1 ]; then status=FAIL; \
else status=CRASH; fi
endef

.PHONY: check-commit-window check-commit-window-bad

check-commit-window:
	@rm -rf $(COMMIT_WINDOW_DIR)/rtl-run
	@$(call commit_window_run,rtl,$(COMMIT_WINDOW_DIR)/rtl-run); \
	grep -E '^(enable|window|power-on) ' $(COMMIT_WINDOW_DIR)/rtl-run/sim.log; \
	if [ $$status != PASS ]; then \
	  tail -20 $(COMMIT_WINDOW_DIR)/rtl-run/sim.log; \
	  echo "check-commit-window: FAIL, $$status (exit $$rc)"; exit 1; \
	fi; \
	echo "check-commit-window: PASS"

check-commit-window-bad:
	@for entry in $(COMMIT_WINDOW_BAD); do \
	  name=$${entry%%:*}; scenario=$${entry#*:}; run=$(COMMIT_WINDOW_DIR)/$$name; \
	  rm -rf $$run; mkdir -p $$run; cp -r rtl $$run/rtl; \
	  patch -s -t -p1 -d $$run < tests/commit_window/$$name.patch || exit 1; \
	  $(call commit_window_run,$$run/rtl,$$run); \
	  if [ $$status != FAIL ]; then \
	    tail -20 $$run/sim.log; \
	    echo "check-commit-window-bad: FAIL, $$name ended $$status (exit $$rc), not COMMIT WINDOW FAIL"; exit 1; \
	  fi; \
	  grep -E "^$$scenario .*: FAIL$$" $$run/sim.log \
	      || { echo "check-commit-window-bad: FAIL, $$name fails no $$scenario case"; exit 1; }; \
	  echo "$$name: COMMIT WINDOW FAIL"; \
	done; \
	echo "check-commit-window-bad: PASS, the bench fails on every patched copy"
