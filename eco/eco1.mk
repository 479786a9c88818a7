# ECO 1, the coding restriction, on release 1.2's routed database

ECO1_DIR := build/eco1
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
ECO1_CASES := $(sort $(wildcard tests/cases/coding_*))

# Patched copy of the RTL and the bench
# The copy is made afresh from the release's files whenever a patch or a source changes, and a
# patch must apply exactly.
$(ECO1_DIR)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCHES) rtl/*.sv rtl/kit/*.sv tb/*.sv design.json eco/copy_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DIR)/design.json: $(ECO1_DIR)/sources.sha256
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb $(ECO1_DIR)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_DIR) < eco/rtl.patch
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_DIR) < eco/tb.patch
	python3 eco/copy_design.py design.json $(ECO1_DIR) $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_DIR)/design.json

# Synthesis of the patched copy with the release's script and settings. The synthesis rule
# reruns only when its inputs' content changes, so the netlist keeps its date otherwise.
ECO1_SYNTH_SOURCES = $(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(SYNTH_SOURCES))

# The inner make synthesizes into the same file, so the rule stands only outside it.
ifneq ($(SYNTH_DIR),$(ECO1_DIR)/synth)
$(ECO1_DIR)/synth/fbc.v: $(ECO1_DIR)/design.json FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth SYNTH_SOURCES="$(ECO1_SYNTH_SOURCES)"
endif

.PHONY: eco1-synth eco1-points eco1-cones
eco1-synth: $(ECO1_DIR)/synth/fbc.v
eco1-points: $(ECO1_DIR)/compare/points.txt

# Fan-in cones of the compare points, counted before the ECO runs
$(ECO1_DIR)/cones.tcl: $(ECO1_DIR)/compare/points.txt $(ECO1_DIR)/synth/fbc.v $(SYNTH_DIR)/fbc.v \
    eco/cones.py scripts/netlist_reader.py
	python3 eco/cones.py $(ECO1_DIR)/synth/fbc.v $(SYNTH_DIR)/fbc.v $(ECO1_DIR)/compare/points.txt $@.part \
	    $(CHECK_LEFS) | tee $(ECO1_DIR)/cones.log
	mv $@.part $@

eco1-cones: $(ECO1_DIR)/cones.tcl

# The ECO on a copy of release 1.2's routed database, as a flow variant of its own whose final
# report and GDS the flow writes as for the release
ECO1_RESULTS := $(FLOW_WORK)/results/asap7/fbc/eco1
ECO1_REPORTS := $(FLOW_WORK)/reports/asap7/fbc/eco1
FLOW_ECO1_FILES = eco/eco1.tcl eco/frozen_toml.py tools/eco_hooks.tcl $(ECO1_DIR)/cones.tcl flow/clock.tcl flow/trunk_route.tcl flow/query.tcl $(PNR_HOOKS)
$(eval $(call flow_stamp,eco1,eco,ECO1,ECO 1))

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco1.sha256
	@mkdir -p $(@D) $(ECO1_REPORTS)
	PLATFORM_DIR=$(VIEWS_KIT) FLOW_DIR=$(abspath flow) ECO_DATABASE=$(ECO_RESULTS)/6_final.odb \
	  ECO_HOOKS=$(abspath tools/eco_hooks.tcl) ECO_OUTPUT=$@.part ECO_CONES=$(abspath $(ECO1_DIR)/cones.tcl) ECO_REPORTS=$(ECO1_REPORTS) \
	  ECO_CHAINS=$(ECO1_RESULTS)/scan_chains.txt \
	  ECO_SLOW_LIBERTY="$(call views_liberty,SS)" ECO_FAST_LIBERTY="$(call views_liberty,FF)" \
	  CONSTRAINTS_FILE=$(abspath flow/fbc_flow.sdc) FUNCTIONAL_SDC=$(abspath constraints/fbc_func.sdc) \
	  DONT_USE_CELLS="$(call flow_setting,DONT_USE_CELLS)" FILL_CELLS="$(call flow_setting,FILL_CELLS)" \
	  HOLD_BUFFER_PERCENT="$(call flow_setting,HOLD_BUFFER_PERCENT)" SLEW_MARGIN="$(call flow_setting,SLEW_MARGIN)" \
	  SETUP_SLACK_MARGIN="$(call flow_setting,ECO_SETUP_SLACK_MARGIN)" $(ECO1_ARGS) \
	  $(PNR_RUN) eco/eco1.tcl > $(FLOW_WORK)/eco1.log 2>&1 || { tail -20 $(FLOW_WORK)/eco1.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	python3 eco/frozen_toml.py $(ECO1_REPORTS)/cells_removed.txt $(ECO1_REPORTS)/registers_added.txt \
	  $$(sed -n 's/^set eco_cone_count //p' $(ECO1_DIR)/cones.tcl) $(ECO1_DIR)/fbc_eco1_frozen.toml
	mv $@.part $@

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco1 do-6_report do-gds

.PHONY: eco1
eco1: $(ECO1_RESULTS)/6_final.odb
	@grep '^ECO:' $(FLOW_WORK)/eco1.log

# Own checks on the ECO's database: the layout's netlist, chains and sign-off run are the ECO's,
# and the four-state reset simulation runs on the patched RTL. The bench at 48 palette entries is
# the release's and stays with it.
ECO1_CHECKS = check-xprop check-scan check-vt check-trunk check-pipe check-clock check-clock-slew check-grade-read

.PHONY: checks-eco1 check-floorplan-eco1
checks-eco1: eco1
	$(MAKE) --no-print-directory -k $(ECO1_CHECKS) check-floorplan-eco1 CHECKS_DIR=build/checks/eco1 \
	  CHECK_ROUTED_DEF=$(ECO1_RESULTS)/6_final.def CHECK_CHAINS=$(ECO1_RESULTS)/scan_chains.txt \
	  CHECK_SIGNOFF=build/signoff/fbc_eco1 CHECK_RTL=$(ECO1_DIR)/rtl

check-floorplan-eco1: eco1
	FLOW_CONFIG=$(FLOW_CONFIG) CHECK_DEF=$(ECO1_RESULTS)/6_final.def \
	  CHECK_NETLIST=$(ECO1_DIR)/synth/fbc.v CHECK_CHAINS=$(ECO1_RESULTS)/scan_chains.txt \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# The bench of the patched copy, as CI runs it
.PHONY: signoff-eco1-bench
signoff-eco1-bench: $(ECO1_DIR)/design.json
	signoff run signoff/fbc_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci-eco1-bench

# Picture of the ECO's cells against release 1.2's database, for runs/eco1
ECO1_PICTURE ?= runs/eco1.png
.PHONY: eco1-picture
eco1-picture: eco1
	python3 eco/eco_picture.py $(ECO_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.def $(ECO1_PICTURE)
