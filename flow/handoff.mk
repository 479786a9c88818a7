# Hand-off set for chip integration, in one folder

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(FLOW_WORK)/handoff
HANDOFF_MODES := func shift
HANDOFF_REPORT_CORNERS := ss ff
HANDOFF_SIGNOFF ?= build/signoff/fbc

HANDOFF_SIGNOFF_1100 ?= build/signoff/fbc_1100

# Grade, mode and corner of a stem such as func_ss (1.0 GHz) or 1100_func_ss (1.1 GHz)
handoff_words = $(subst _, ,$*)
handoff_fast = $(filter 1100,$(handoff_words))
handoff_mode = $(filter $(HANDOFF_MODES),$(handoff_words))
handoff_corner = $(lastword $(handoff_words))
handoff_kit_corner = $(shell echo $(handoff_corner) | tr a-z A-Z)
handoff_period = $(if $(handoff_fast),909,1000)
handoff_signoff = $(if $(handoff_fast),$(HANDOFF_SIGNOFF_1100),$(HANDOFF_SIGNOFF))

HANDOFF_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner) 1100_$(mode)_$(corner)))
HANDOFF_VIEWS := fbc.gds fbc.lef fbc.v fbc_pins.txt $(foreach corner,$(VIEWS_CORNERS),fbc_$(corner).lib)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,fbc.odb fbc.def grade.tcl $(HANDOFF_VIEWS) \
  $(foreach corner,$(VIEWS_CORNERS),fbc_$(corner).spef) \
  $(foreach pair,$(HANDOFF_PAIRS),sdc/fbc_$(pair).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS), \
    reports/timing_$(mode)_$(corner).rpt reports/timing_1100_$(mode)_$(corner).rpt)) \
  reports/timing_summary.txt)

FLOW_HANDOFF_FILES = flow/handoff_sdc.tcl flow/handoff_check.tcl flow/handoff_resolve.tcl flow/shift_enables.tcl flow/timing_reports.tcl \
  $(wildcard constraints/*.sdc constraints/*.tcl)
$(eval $(call flow_stamp,handoff,views,HANDOFF,Handoff))

# Routed block and the views, as the flow wrote them
$(HANDOFF_DIR)/fbc.odb: $(HANDOFF_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fbc.def: $(HANDOFF_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.def $@

$(HANDOFF_DIR)/grade.tcl: constraints/grade.tcl
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# Each corner's parasitics are written in the session that writes its Liberty
$(HANDOFF_DIR)/fbc_%.spef: $(VIEWS_DIR)/fbc_%.lib
	@mkdir -p $(@D)
	cp $(VIEWS_DIR)/fbc_$*.spef $@

# Standalone constraints, one session for each mode and corner, since the grade's derates
# differ between corners and the mean clock arrival is taken at each. They are resolved in the
# open timer, because the layout tool's timer placed the port delays' reference register up to
# 1.4 ps apart from it, which moved a read-back slack by 1.17 ps (runs/release_1.2).
$(HANDOFF_DIR)/sdc/fbc_%.sdc: $(VIEWS_DIR)/fbc.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fbc_$(corner).lib) \
  $(FLOW_STAMPS)/handoff.sha256
	@mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) SIGNOFF_ROLE=$(views_role_$(handoff_corner)) \
	  CORE_PERIOD=$(handoff_period) HANDOFF_NETLIST=$< HANDOFF_LIBERTY="$(call views_liberty,$(handoff_kit_corner))" \
	  HANDOFF_SPEF=$(VIEWS_DIR)/fbc_$(handoff_corner).spef \
	  HANDOFF_CONSTRAINTS=$(abspath constraints/fbc_$(handoff_mode).sdc) HANDOFF_SDC=$@.part \
	  sta -no_splash -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	mv $@.part $@

# Each file read back by the open timer with the hand-off netlist and parasitics, the kit's
# Liberty and the register files' alone. Any warning after the libraries, or a worst slack more
# than 1 ps from that of the project's own constraints in the same timer on the same views, fails.
# The resolving session's own figures are not the reference, because the layout tool and the
# open timer place a port's reference pin up to 1.4 ps apart.
$(HANDOFF_WORK)/check_%.log: $(HANDOFF_DIR)/sdc/fbc_%.sdc $(HANDOFF_DIR)/fbc.v \
  $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/fbc_$(corner).spef) flow/handoff_resolve.tcl
	CHECK_LIBERTY="$(call views_liberty,$(handoff_kit_corner))" CHECK_NETLIST=$(HANDOFF_DIR)/fbc.v \
	  CHECK_SPEF=$(HANDOFF_DIR)/fbc_$(handoff_corner).spef SIGNOFF_ROLE=$(views_role_$(handoff_corner)) \
	  CHECK_CONSTRAINTS=$(abspath constraints/fbc_$(handoff_mode).sdc) CHECK_MODE=$(handoff_mode) \
	  CORE_PERIOD=$(handoff_period) \
	  sta -no_splash -exit flow/handoff_resolve.tcl > $(HANDOFF_WORK)/resolve_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/resolve_$*.log; exit 1; }
	CHECK_LIBERTY="$(call views_liberty,$(handoff_kit_corner))" CHECK_NETLIST=$(HANDOFF_DIR)/fbc.v \
	  CHECK_SPEF=$(HANDOFF_DIR)/fbc_$(handoff_corner).spef CHECK_SDC=$< \
	  CHECK_SETUP=$$(awk '$$1 == "resolved:" { print $$3 }' $(HANDOFF_WORK)/resolve_$*.log) \
	  CHECK_HOLD=$$(awk '$$1 == "resolved:" { print $$5 }' $(HANDOFF_WORK)/resolve_$*.log) \
	  sta -no_splash -exit flow/handoff_check.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	@awk '/^handoff-check: libraries read/ { own = 1; next } own && /^Warning/ { print; found = 1 } \
	  END { exit found }' $@.part || { echo "handoff-check: FAIL, warnings on reading $<"; exit 1; }
	@grep -E '^handoff-check: (ok|FAIL)' $@.part | sed 's/^handoff-check:/$*:/'
	mv $@.part $@

# Timing reports on the routed block, one session for each mode and corner
$(HANDOFF_DIR)/reports/timing_%.rpt: $(HANDOFF_DIR)/sdc/fbc_%.sdc $(HANDOFF_RESULTS)/6_final.odb \
  $(FLOW_STAMPS)/handoff.sha256
	@mkdir -p $(@D) $(HANDOFF_WORK)
	REPORT_GRADE=$(if $(handoff_fast),1.1GHz,1.0GHz) REPORT_MODE=$(handoff_mode) REPORT_CORNER=$(handoff_corner) REPORT_DATABASE=$(HANDOFF_RESULTS)/6_final.odb \
	  REPORT_LIBERTY="$(call views_liberty,$(handoff_kit_corner))" REPORT_SPEF=$(VIEWS_DIR)/fbc_$(handoff_corner).spef \
	  REPORT_SDC=$< REPORT_FILE=$@.part REPORT_SUMMARY=$(HANDOFF_WORK)/timing_$*.summary \
	  $(PNR_RUN) flow/timing_reports.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	mv $@.part $@

HANDOFF_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_REPORT_CORNERS), \
  $(HANDOFF_DIR)/reports/timing_$(mode)_$(corner).rpt $(HANDOFF_DIR)/reports/timing_1100_$(mode)_$(corner).rpt))

$(HANDOFF_DIR)/reports/timing_summary.txt: $(HANDOFF_REPORTS)
	{ printf '%-7s %-6s %-6s %-6s %10s %12s %10s\n' grade mode corner check "worst (ps)" "TNS (ps)" violating; \
	  $(foreach report,$^,cat $(HANDOFF_WORK)/$(basename $(notdir $(report))).summary;) } > $@

# The routed block first, then the views and the sessions of the hand-off four at a time, since
# each session is single-threaded and they do not depend on one another
HANDOFF_JOBS ?= 4

.PHONY: handoff handoff-files
handoff: $(HANDOFF_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files
	@cat $(HANDOFF_DIR)/reports/timing_summary.txt
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/reports

handoff-files: $(HANDOFF_FILES) $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_WORK)/check_$(pair).log)

# The hand-off constraints against a sign-off run of their grade: each mode at the slow and fast
# corner, on sign-off's own parasitics of that corner, to within 1 ps of its worst setup and hold slack
HANDOFF_SIGNOFF_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(mode)_ss $(mode)_ff 1100_$(mode)_ss 1100_$(mode)_ff)

.PHONY: handoff-always
handoff-always:

$(HANDOFF_WORK)/signoff_%.log: $(HANDOFF_DIR)/sdc/fbc_%.sdc $(HANDOFF_DIR)/fbc.v handoff-always
	@mkdir -p $(@D)
	@figures=$$(python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  print(*(round(figures[f"{side}_slack_{sys.argv[2]}_{sys.argv[3]}_ns"] * 1000, 4) for side in ("setup", "hold")))' \
	  $(handoff_signoff)/report.json $(handoff_mode) $(handoff_kit_corner)) \
	  && test -f $(handoff_signoff)/parasitics/$(handoff_kit_corner).spef \
	  || { echo "check-handoff: FAIL, $(handoff_signoff) has no $(handoff_kit_corner) slack of $(handoff_mode) or no parasitics"; exit 1; }; \
	CHECK_LIBERTY="$(call views_liberty,$(handoff_kit_corner))" CHECK_NETLIST=$(HANDOFF_DIR)/fbc.v \
	  CHECK_SPEF=$(handoff_signoff)/parasitics/$(handoff_kit_corner).spef CHECK_SDC=$< \
	  CHECK_SETUP=$${figures% *} CHECK_HOLD=$${figures#* } \
	  sta -no_splash -exit flow/handoff_check.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	@awk '/^handoff-check: libraries read/ { own = 1; next } own && /^Warning/ { print; found = 1 } \
	  END { exit found }' $@.part || { echo "check-handoff: FAIL, warnings on reading $<"; exit 1; }
	@grep -E '^handoff-check: (ok|FAIL)' $@.part | sed 's/^handoff-check:/$* against sign-off:/'
	mv $@.part $@

.PHONY: check-handoff
check-handoff: $(foreach pair,$(HANDOFF_SIGNOFF_PAIRS),$(HANDOFF_WORK)/signoff_$(pair).log)
	@echo "check-handoff: PASS"

# The hand-off check on the old pick: the functional SS file resolved from a copy of the
# constraints in which sign-off's helper, which takes the single register nearest the mean, stands
# in for the written rule, and read against the same sign-off run as check-handoff. The hand-off
# session counts the six register-file clock pins among the helper's sinks where sign-off does
# not, so the two may name different registers; in release 2.0 that put the read-back 1.22 ps from
# sign-off. The target reports the picks and the read-back, and fails only if the copy can't be
# resolved or read.
HANDOFF_OLD_PICK := build/checks/handoff-old-pick

.PHONY: handoff-old-pick
handoff-old-pick: $(HANDOFF_DIR)/fbc.v $(VIEWS_DIR)/fbc_ss.lib
	@rm -rf $(HANDOFF_OLD_PICK)
	@mkdir -p $(HANDOFF_OLD_PICK)/constraints
	cp constraints/*.sdc constraints/*.tcl $(HANDOFF_OLD_PICK)/constraints/
	sed -i 's/\[at_reference_register /[at_mean_arrival /' $(HANDOFF_OLD_PICK)/constraints/fbc_func.sdc
	@grep -q 'at_mean_arrival core_clk' $(HANDOFF_OLD_PICK)/constraints/fbc_func.sdc \
	  || { echo "handoff-old-pick: the copy still names the rule"; exit 1; }
	HANDOFF_MODE=func HANDOFF_CORNER=ss SIGNOFF_ROLE=slow CORE_PERIOD=1000 HANDOFF_NETLIST=$(VIEWS_DIR)/fbc.v \
	  HANDOFF_LIBERTY="$(call views_liberty,SS)" HANDOFF_SPEF=$(VIEWS_DIR)/fbc_ss.spef \
	  HANDOFF_CONSTRAINTS=$(abspath $(HANDOFF_OLD_PICK)/constraints/fbc_func.sdc) \
	  HANDOFF_SDC=$(HANDOFF_OLD_PICK)/fbc_func_ss.sdc \
	  sta -no_splash -exit flow/handoff_sdc.tcl > $(HANDOFF_OLD_PICK)/sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_OLD_PICK)/sdc.log; exit 1; }
	@figures=$$(python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  print(*(round(figures[f"{side}_slack_func_SS_ns"] * 1000, 4) for side in ("setup", "hold")))' \
	  $(HANDOFF_SIGNOFF)/report.json) && test -f $(HANDOFF_SIGNOFF)/parasitics/SS.spef \
	  || { echo "handoff-old-pick: $(HANDOFF_SIGNOFF) has no SS slack of func or no parasitics"; exit 1; }; \
	CHECK_LIBERTY="$(call views_liberty,SS)" CHECK_NETLIST=$(HANDOFF_DIR)/fbc.v \
	  CHECK_SPEF=$(HANDOFF_SIGNOFF)/parasitics/SS.spef CHECK_SDC=$(HANDOFF_OLD_PICK)/fbc_func_ss.sdc \
	  CHECK_SETUP=$${figures% *} CHECK_HOLD=$${figures#* } \
	  sta -no_splash -exit flow/handoff_check.tcl > $(HANDOFF_OLD_PICK)/check.log 2>&1; \
	  grep -q '^handoff-check: \(ok\|FAIL\)' $(HANDOFF_OLD_PICK)/check.log \
	  || { tail -20 $(HANDOFF_OLD_PICK)/check.log; exit 1; }
	@echo "old pick: $$(grep -o 'reference_pin \[get_pins {[^}]*}\]' $(HANDOFF_OLD_PICK)/fbc_func_ss.sdc | sort -u | tr '\n' ' ')"
	@echo "rule:     $$(grep -o 'reference_pin \[get_pins {[^}]*}\]' $(HANDOFF_DIR)/sdc/fbc_func_ss.sdc | sort -u | tr '\n' ' ')"
	@grep '^handoff-check: \(ok\|FAIL\)' $(HANDOFF_OLD_PICK)/check.log | sed 's/^handoff-check:/func_ss with the old pick against sign-off:/'
