# Synthesis with gatesyn and equivalence with eqcheck

FLOW_HOME ?= /opt/orfs/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
SYNTH_DIR := build/synth

# Sources
# The kit-cell clock gate and reset synchronizer stand in for the behavioural ones.
SYNTH_SOURCES ?= rtl/fbc_pkg.sv \
    $(filter-out rtl/fbc_pkg.sv rtl/fbc_clock_gate.sv rtl/fbc_reset_sync.sv,$(sort $(wildcard rtl/*.sv))) \
    rtl/kit/fbc_clock_gate.sv rtl/kit/fbc_reset_sync.sv
SYNTH_SDC ?= constraints/fbc_func.sdc

# Slow corner Liberty, LVT first and the register files last
SYNTH_VTS := LVT SLVT RVT
SYNTH_KIT_LIBERTY := \
    $(foreach vt,$(SYNTH_VTS),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
        $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
    $(foreach size,64x64 32x46 128x64,$(KIT_LIB_DIR)/fakeregfile_$(size).lib)

# Plain copies of the packed files, which the constraints read too
SYNTH_LIBERTY := $(foreach lib,$(SYNTH_KIT_LIBERTY), \
    $(if $(filter %.gz,$(lib)),$(SYNTH_DIR)/liberty/$(basename $(notdir $(lib))),$(lib)))

SYNTH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach size,64x64 32x46 128x64,$(KIT_DIR)/lef/fakeregfile_$(size).lef)

SYNTH_INPUTS = $(SYNTH_SOURCES) $(wildcard constraints/*.sdc constraints/*.tcl) \
    tools/synth.tcl $(SYNTH_KIT_LIBERTY) $(SYNTH_LEF)

.PHONY: synth equivalence equivalence-placed FORCE

synth: $(SYNTH_DIR)/fbc.v $(SYNTH_DIR)/fbc.sdc

$(SYNTH_DIR)/liberty/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.part && mv $@.part $@

# Inputs by content
# The stamp is rewritten only when a file or the file list changes, so a touched file alone
# does not start another run.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "$(SYNTH_SOURCES) $(SYNTH_SDC) $(LAYOUT_CORE_PERIOD)"; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/fbc.v $(SYNTH_DIR)/fbc.sdc &: $(SYNTH_DIR)/inputs.sha256 | $(SYNTH_LIBERTY)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) CORE_PERIOD=$(LAYOUT_CORE_PERIOD) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEF="$(SYNTH_LEF)" SYNTH_SOURCES="$(SYNTH_SOURCES)" \
	SYNTH_SDC_DIRS="/opt/signoff $(KIT_LIB_DIR) $(SYNTH_DIR)/liberty" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -n 'SDC-002' $(SYNTH_DIR)/synth.log; then \
	    rm -f $(SYNTH_DIR)/fbc.v $(SYNTH_DIR)/fbc.sdc; echo "constraints failed in synthesis"; exit 1; fi
	@grep 'FLOW-040' $(SYNTH_DIR)/synth.log

# Equivalence with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with copies one level below. Outputs named in EQCHECK_DROP (the scan outputs once the
# chains are stitched) are left out of both sides.
EQCHECK_NETLIST ?= $(SYNTH_DIR)/fbc.v
EQCHECK_DROP ?=
EQCHECK_DIR := build/eqcheck
comma := ,
empty :=
space := $(empty) $(empty)
EQCHECK_LIBERTY = [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBERTY),'$(realpath $(lib))'))]

equivalence: $(EQCHECK_NETLIST) $(SYNTH_DIR)/fbc.v | $(SYNTH_LIBERTY)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top fbc $(addprefix --lib ,$(SYNTH_LIBERTY)) $(addprefix --remove-port ,$(EQCHECK_DROP)) \
	    --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_SOURCES) \
	    > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	tclsh tools/eqcheck_ports.tcl $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/fbc.v $(EQCHECK_DROP)
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd "$$(realpath $(EQCHECK_DIR))" && eqcheck --config job.yaml

# The placed netlist, with the chains stitched, so scan_out is left out of both sides
equivalence-placed: $(FLOW_RESULTS)/3_place.v
	$(MAKE) --no-print-directory equivalence EQCHECK_NETLIST=$(FLOW_RESULTS)/3_place.v EQCHECK_DROP=scan_out
