# Own checks of the targets that sign-off does not measure

CHECKS_DIR := build/checks
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,L SL R,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(foreach size,64x64 32x46 128x64,$(CHECK_KIT)/lef/fakeregfile_$(size).lef)
CHECK_RESULTS ?= $(FLOW_RESULTS)

# The final layout once it exists, else the placed one
CHECK_ROUTED_DEF ?= $(ECO_RESULTS)/6_final.def
CHECK_DEF ?= $(firstword $(wildcard $(CHECK_ROUTED_DEF)) $(CHECK_RESULTS)/3_place.def)
CHECK_CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt
CHECK_SIGNOFF ?= build/signoff/fbc
CHECK_RTL ?= rtl
CHECK_CLOCKS ?= core_clk,apb_clk

.PHONY: checks check-xprop check-xprop-bad check-gate-assertion check-scan check-vt check-trunk check-pipe check-clock check-clock-slew check-grade-read
checks: check-xprop check-xprop-bad check-gate-assertion check-gated-activity check-scan check-vt check-trunk check-pipe check-clock check-clock-slew check-grade-read check-entries \
    check-commit-window check-commit-window-bad

# Four-state reset simulation of the RTL
CHECK_RTL_FILES = $(CHECK_RTL)/fbc_pkg.sv $(filter-out %/fbc_pkg.sv,$(sort $(wildcard $(CHECK_RTL)/*.sv))) \
    $(wildcard rtl/models/*.sv)
XPROP_DIR = $(CHECKS_DIR)/xprop
XPROP_BLACKBOXES = $(foreach module,fbc_clock_gate fbc_reset_sync $(basename $(notdir $(wildcard rtl/models/*.sv))), \
    --blackboxed-module $(module))

XPROP_FLOPS = read_slang --ignore-assertions --no-implicit-memories $(XPROP_BLACKBOXES) --top fbc $(CHECK_RTL_FILES); \
    hierarchy -top fbc; proc; flatten; opt_clean; opt_dff; opt_clean; write_json $(XPROP_DIR)/fbc.json

# The registers behind clock gates are found in the elaborated RTL, with the gates, reset
# synchronizers and macro models kept as black boxes, and their checks are generated for the bench.
check-xprop:
	rm -rf $(XPROP_DIR)
	@mkdir -p $(XPROP_DIR)
	yosys -q -l $(XPROP_DIR)/registers.log -p '$(XPROP_FLOPS)' > /dev/null || { tail -20 $(XPROP_DIR)/registers.log; exit 1; }
	yosys -q -p 'read_slang --dump-ast --disable-instance-caching --ignore-assertions --top fbc $(CHECK_RTL_FILES)' \
	    > $(XPROP_DIR)/tree.json 2> $(XPROP_DIR)/tree.log || { tail -20 $(XPROP_DIR)/tree.log; exit 1; }
	python3 scripts/gated_registers.py --netlist $(XPROP_DIR)/fbc.json --tree $(XPROP_DIR)/tree.json \
	    --scope fbc_xprop_tb.dut --sv $(XPROP_DIR)/fbc_xprop_registers.sv --table $(XPROP_DIR)/registers.txt

	timeout 600 $(SIM_FOUR_STATE) --top fbc_xprop_tb $(CHECK_RTL_FILES) $(XPROP_DIR)/fbc_xprop_registers.sv \
	    tests/xprop/fbc_xprop_tb.sv > $(XPROP_DIR)/sim.log 2>&1 || { tail -20 $(XPROP_DIR)/sim.log; exit 1; }
	@grep '^XPROP gated' $(XPROP_DIR)/sim.log || { tail -20 $(XPROP_DIR)/sim.log; exit 1; }
	@grep 'XPROP PASS' $(XPROP_DIR)/sim.log || { tail -20 $(XPROP_DIR)/sim.log; exit 1; }

# The same check on a copy of the RTL in which two groups' gate enables lack their reset term: the
# APB shadow words and the collector's counts. It must fail on both. The counts' enable is unknown
# early in reset, so the simulator clocks them from x and they look reset, and only the check of
# their gates at the reset's last edge can see it.
XPROP_BAD_DIR = $(CHECKS_DIR)/xprop-bad
XPROP_BAD_PATCHES ?= tests/xprop/shadow_words_without_reset.patch tests/xprop/counts_without_reset.patch
XPROP_BAD_SHADOW = u_apb_regs\.shadow_[a-z_]* is [01xz]* at the end of reset
XPROP_BAD_COUNTS = clock gate u_collector\.g_entry\[[0-9]*\]\.g_gated\.u_count_gate is [0x] at the edge that ends the reset

.PHONY: check-xprop-bad
check-xprop-bad:
	rm -rf $(XPROP_BAD_DIR)
	mkdir -p $(XPROP_BAD_DIR)
	cp -r $(CHECK_RTL) $(XPROP_BAD_DIR)/rtl
	for patch in $(XPROP_BAD_PATCHES); do patch -t -p1 -d $(XPROP_BAD_DIR) < $$patch || exit 1; done
	@if $(MAKE) --no-print-directory check-xprop CHECK_RTL=$(XPROP_BAD_DIR)/rtl XPROP_DIR=$(XPROP_BAD_DIR)/xprop \
	    > $(XPROP_BAD_DIR)/check.log 2>&1; then \
	  echo "check-xprop-bad: FAIL, check-xprop passed on the patched copy"; exit 1; fi
	@grep 'XPROP FAIL' $(XPROP_BAD_DIR)/xprop/sim.log \
	    || { echo "check-xprop-bad: FAIL, check-xprop failed before its end"; tail -20 $(XPROP_BAD_DIR)/check.log; exit 1; }
	@for expected in '$(XPROP_BAD_SHADOW)' '$(XPROP_BAD_COUNTS)'; do \
	  grep -E -m2 "$$expected" $(XPROP_BAD_DIR)/xprop/sim.log \
	      || { echo "check-xprop-bad: FAIL, nothing in the log matches $$expected"; exit 1; }; \
	done
	@echo "check-xprop-bad: PASS, check-xprop fails on both patched groups"

# Register file clock gate assertion. A copy with u_meta's read gate forced open must fail on it,
# and an unchanged copy must pass the same bench test without it, both four-state and two-state.
# u_meta is the only 128-word register file, so the patch picks it by its depth.
GATE_DIR = $(CHECKS_DIR)/gate-assertion
GATE_PATCH ?= tests/gates/meta_read_gate_open.patch
GATE_TEST ?= +test=palette
GATE_MESSAGE ?= u_meta.read_clock_shut: read clock rose with read_enable and scan_en low
GATE_ANY_MESSAGE = clock rose with (read|write)_enable and scan_en low
GATE_RTL_FILES = $(ENTRIES_RTL_FILES) $(wildcard rtl/models/*.sv)

.PHONY: check-gate-assertion
check-gate-assertion:
	rm -rf $(GATE_DIR)
	mkdir -p $(GATE_DIR)/unchanged $(GATE_DIR)/forced
	cp -r rtl $(GATE_DIR)/unchanged/rtl
	cp -r rtl $(GATE_DIR)/forced/rtl
	patch -t -p1 -d $(GATE_DIR)/forced < $(GATE_PATCH)

	@# Runs start in the checkout, since the bench opens tests/cases from its working folder
	for copy in unchanged forced; do \
	  ( cd $(GATE_DIR)/$$copy && $(SIM_BENCH_ASSERT_BUILD) $(GATE_RTL_FILES) $(addprefix $(CURDIR)/,$(ENTRIES_BENCH_FILES)) ) \
	      > $(GATE_DIR)/$$copy/build.log 2>&1 || { tail -20 $(GATE_DIR)/$$copy/build.log; exit 1; }; \
	  files=$$(for file in $(GATE_RTL_FILES); do echo $(GATE_DIR)/$$copy/$$file; done); \
	  timeout 600 $(SIM_BENCH_FOUR_STATE) $$files $(ENTRIES_BENCH_FILES) $(GATE_TEST) > $(GATE_DIR)/$$copy/four_state.log 2>&1; \
	  echo $$? > $(GATE_DIR)/$$copy/four_state.status; \
	  timeout 600 $(GATE_DIR)/$$copy/obj_dir/Vfbc_tb $(GATE_TEST) > $(GATE_DIR)/$$copy/two_state.log 2>&1; \
	  echo $$? > $(GATE_DIR)/$$copy/two_state.status; \
	done

	@failed=0; \
	for run in four_state two_state; do \
	  log=$(GATE_DIR)/unchanged/$$run.log; status=$$(cat $(GATE_DIR)/unchanged/$$run.status); \
	  fired=$$(grep -Ec '$(GATE_ANY_MESSAGE)' $$log); last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$fired -eq 0 ]; then \
	    echo "unchanged, $$run: pass, no gate assertion"; \
	  else echo "unchanged, $$run: FAIL, exit $$status, $$fired gate assertions, last line: $$last"; failed=1; fi; \
	  log=$(GATE_DIR)/forced/$$run.log; status=$$(cat $(GATE_DIR)/forced/$$run.status); \
	  fired=$$(grep -Fc '$(GATE_MESSAGE)' $$log); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ $$fired -gt 0 ]; then \
	    echo "forced, $$run: fails as it must, exit $$status: $$(grep -F -m1 '$(GATE_MESSAGE)' $$log)"; \
	  else echo "forced, $$run: FAIL, exit $$status and $$fired assertions of u_meta's read gate"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "check-gate-assertion: PASS" || { echo "check-gate-assertion: FAIL"; exit 1; }

# Gate netlist of the layout, written afresh on every use, since the layout can change
# under the same name
.PHONY: checks-always
checks-always:

$(CHECKS_DIR)/netlist/fbc.v: checks-always
	@test -f $(CHECK_DEF) || { echo "no layout at $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(@D)
	PLATFORM_DIR=$(CHECK_KIT) CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@.part \
	    openroad -no_splash -exit scripts/write_netlist.tcl > $(@D)/write.log 2>&1 || { tail -20 $(@D)/write.log; exit 1; }
	mv $@.part $@
	@echo "netlist from $(CHECK_DEF)"

# Scan shift through every chain of the gate netlist
CHECK_CELL_MODELS := $(foreach flavor,L SL R,$(CHECKS_DIR)/scan/cells/cells_$(flavor).v)
CHECK_KIT_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020, \
    $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_$(group).v) $(CHECK_KIT)/verilog/stdcell/empty.v

# The kit's combinational models under each flavor's cell names. Its table primitives are
# dropped, since only the sequential cells use them and those have models of our own.
$(CHECKS_DIR)/scan/cells/cells_%.v: $(CHECK_KIT_MODELS)
	@mkdir -p $(@D)
	cat $^ | sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

check-scan: $(CHECKS_DIR)/netlist/fbc.v $(CHECK_CELL_MODELS)
	@test -f $(CHECK_CHAINS) || { echo "no chain list at $(CHECK_CHAINS)"; exit 1; }
	python3 scripts/scan_chains.py $< $(CHECK_CHAINS) $(CHECKS_DIR)/scan/chains.hex $(CHECK_LEFS)
	$(SIM_GATES_BUILD) --top-module fbc_scan_tb --Mdir $(CHECKS_DIR)/scan/obj -o fbc_scan \
	    tests/scan/fbc_scan_tb.sv tests/scan/fbc_scan_cells.sv $(CHECK_CELL_MODELS) \
	    $(wildcard rtl/models/*.sv) $< > $(CHECKS_DIR)/scan/build.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/scan/build.log; exit 1; }
	$(CHECKS_DIR)/scan/obj/fbc_scan +chains=$(CHECKS_DIR)/scan/chains.hex $(SIM_GATES_RUN_ARGS) \
	    > $(CHECKS_DIR)/scan/sim.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan/sim.log; exit 1; }
	@grep -v '^-' $(CHECKS_DIR)/scan/sim.log
	@grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/sim.log

# Read-return pipe in the gate netlist
check-pipe: $(CHECKS_DIR)/netlist/fbc.v
	python3 scripts/check_pipe.py $< $(CHECK_LEFS)

# Threshold voltage mix, and hold buffer area once the layout is final
check-vt:
	@test -f $(CHECK_DEF) || { echo "no layout at $(CHECK_DEF)"; exit 1; }
	python3 scripts/check_vt.py $(CHECK_DEF) $(CHECK_LEFS) \
	    $(if $(filter $(CHECK_ROUTED_DEF),$(CHECK_DEF)),--hold-repaired)

# Clock trunk layers on the routed layout
check-trunk:
	@test -f $(CHECK_ROUTED_DEF) || { echo "check-trunk: FAIL, no routed database at $(CHECK_ROUTED_DEF)"; exit 1; }
	python3 scripts/check_trunk.py $(CHECK_ROUTED_DEF) $(CHECK_LEFS) --clocks $(CHECK_CLOCKS)

# What stands on the layer above each trunk piece below M6: a diagnosis for the trunk records,
# whose exit status is the trunk check's
.PHONY: trunk-pieces
trunk-pieces:
	@test -f $(CHECK_ROUTED_DEF) || { echo "trunk-pieces: no routed database at $(CHECK_ROUTED_DEF)"; exit 1; }
	python3 scripts/trunk_pieces.py $(CHECK_ROUTED_DEF) $(CHECK_LEFS) --clocks $(CHECK_CLOCKS)

# Figures and constraints of the sign-off run
check-clock:
	python3 scripts/check_clock.py $(CHECK_SIGNOFF)/report.json

# Clock net slew at SS on sign-off's layout and parasitics. Sign-off's electrical check holds a
# propagated tree's pins to the data limit, since the timer applies a clock-path limit only to
# ideal clocks.
check-clock-slew:
	@mkdir -p $(CHECKS_DIR)
	CHECK_LIBERTY="$(call views_liberty,SS)" CHECK_DATABASE=$(CHECK_SIGNOFF)/layout/final.odb \
	  CHECK_SPEF=$(CHECK_SIGNOFF)/parasitics/SS.spef CHECK_CLOCK_SLEW_PS=50 CORE_PERIOD=$(LAYOUT_CORE_PERIOD) \
	  openroad -no_splash -exit scripts/check_clock_slew.tcl > $(CHECKS_DIR)/clock_slew.log 2>&1; \
	  status=$$?; grep -a '^  over\|^check-clock-slew' $(CHECKS_DIR)/clock_slew.log || tail -5 $(CHECKS_DIR)/clock_slew.log; exit $$status

check-grade-read:
	python3 scripts/check_grade_read.py $(CHECK_SIGNOFF)/timing

# Testbench at 48 palette entries, from copies of the two packages and vectors made at that size
ENTRIES_DIR := build/entries48
ENTRIES_LOGS := $(ENTRIES_DIR)/logs
ENTRIES_DESIGN = python3 -c 'import json; design = json.load(open("design.json")); print(*$(1))'
ENTRIES_RTL_FILES = $(shell $(call ENTRIES_DESIGN,design["files"]))
ENTRIES_BENCH_FILES = $(shell $(call ENTRIES_DESIGN,design["bench"]["files"]))
ENTRIES_BLOCK_CYCLES ?= 16.0

# Every run of the bench, with a comma in place of the space between plusargs
ENTRIES_RUNS ?= $(shell python3 -c 'import json; design = json.load(open("design.json")); \
    print(*[run.replace(" ", ",") for run in design["bench"]["plusargs"]])')

.PHONY: check-entries
check-entries:
	rm -rf $(ENTRIES_DIR)/rtl $(ENTRIES_DIR)/tb $(ENTRIES_DIR)/tests $(ENTRIES_DIR)/obj_dir $(ENTRIES_LOGS)
	mkdir -p $(ENTRIES_LOGS)
	cp --parents $(ENTRIES_RTL_FILES) $(wildcard rtl/models/*.sv) $(ENTRIES_BENCH_FILES) $(ENTRIES_DIR)

	@# Size in both package copies, one line each
	for package in rtl/fbc_pkg.sv tb/fbc_tb_pkg.sv; do \
	  sed -i -E 's/^( *localparam int PALETTE_ENTRIES = )[0-9]+;/\148;/w $(ENTRIES_LOGS)/changed.txt' \
	      $(ENTRIES_DIR)/$$package; \
	  changed=$$(wc -l < $(ENTRIES_LOGS)/changed.txt); \
	  sized=$$(grep -c 'PALETTE_ENTRIES = 48;' $(ENTRIES_DIR)/$$package); \
	  [ "$$changed" -eq 1 ] && [ "$$sized" -eq 1 ] \
	      || { echo "check-entries: FAIL, $$package changed on $$changed lines, $$sized at 48"; exit 1; }; \
	done

	python3 tests/cases/generate.py --entries 48 --out $(ENTRIES_DIR)/tests/cases \
	    > $(ENTRIES_LOGS)/vectors.log 2>&1 || { tail -20 $(ENTRIES_LOGS)/vectors.log; exit 1; }

	cd $(ENTRIES_DIR) && $(SIM_BENCH_BUILD) \
	    $(ENTRIES_RTL_FILES) $(wildcard rtl/models/*.sv) $(ENTRIES_BENCH_FILES) > logs/build.log 2>&1 \
	    || { tail -20 logs/build.log; exit 1; }

	@# Runs start in the copy, since the bench opens tests/cases from its working folder. The
	@# simulator's own closing lines start with a dash and are skipped.
	failed=0; \
	for run in $(ENTRIES_RUNS); do \
	  name=$$(echo "$$run" | sed -e 's/^+test=//' -e 's/,+/_/g' -e 's/=/_/g'); \
	  ( cd $(ENTRIES_DIR) && timeout 600 obj_dir/Vfbc_tb $${run//,/ } ) > $(ENTRIES_LOGS)/$$name.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $(ENTRIES_LOGS)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$${run//,/ }: pass"; \
	  else echo "$${run//,/ }: FAIL, exit $$status, last line: $$last"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

	@# Throughput at this size
	grep '^FIGURE' $(ENTRIES_LOGS)/workload.log
	awk '$$1 == "FIGURE" && $$2 == "block_cycles" { seen = 1; high = $$3 > $(ENTRIES_BLOCK_CYCLES) } \
	    END { if (!seen || high) exit 1 }' $(ENTRIES_LOGS)/workload.log \
	    || { echo "check-entries: FAIL, block_cycles missing or above $(ENTRIES_BLOCK_CYCLES)"; exit 1; }
	@echo "check-entries: PASS"
