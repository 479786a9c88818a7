# Sign-off's surviving mutants, proved equal to the frozen RTL from reset

MUTANTS_DIR ?= build/mutants
MUTANTS ?= idle_busy
MUTANT_PROOF_SECONDS ?= 1800
MUTANT_EQCHECK_BUDGET ?= 1800

# Instances that each proof keeps; the rest of the block is cut out
MUTANT_IDLE_KEEP := u_input u_collector u_core_reset_sync u_core_port_reset_sync
MUTANT_KEEP_idle_busy := $(MUTANT_IDLE_KEEP)
MUTANT_KEEP_idle_busy_set := $(MUTANT_IDLE_KEEP)

MUTANT_ROOT = $(MUTANTS_DIR)/$(MUTANT)
MUTANT_SRC = $(MUTANT_ROOT)/src

# Mutated copy of the frozen RTL
define MUTANT_APPLY
@test -n "$(MUTANT)" -a -f tools/mutants/$(MUTANT).patch || { echo "no patch for mutant '$(MUTANT)'"; exit 1; }
rm -rf $(MUTANT_SRC)
mkdir -p $(MUTANT_SRC)
cp -r rtl $(MUTANT_SRC)/rtl
patch -p1 -d $(MUTANT_SRC) --quiet < tools/mutants/$(MUTANT).patch
endef

# Every mutant of the list in turn; one that fails does not stop the others
define MUTANT_EACH
@failed=; \
for mutant in $(MUTANTS); do \
  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) MUTANT=$$mutant || failed="$$failed $$mutant"; \
done; \
if [ -n "$$failed" ]; then echo "$(1): FAIL for$$failed"; exit 1; fi; \
echo "$(1): PASS for $(MUTANTS)"
endef

.PHONY: mutant-proofs mutant-proof mutant-equivalence mutant-eqcheck
mutant-proofs:
	$(call MUTANT_EACH,mutant-proof)

mutant-equivalence:
	$(call MUTANT_EACH,mutant-eqcheck)

# Open-tool proof
# The equivalence tool found no answer for these mutants within its budget, so Yosys builds a
# miter of the RTL and ABC's dprove decides it. Only "Networks are equivalent" passes.
mutant-proof:
	$(MUTANT_APPLY)
	rm -rf $(MUTANT_ROOT)/proof
	mkdir -p $(MUTANT_ROOT)/proof
	MUTANT_GOLDEN=$(CURDIR) MUTANT_COPY=$(abspath $(MUTANT_SRC)) MUTANT_KEEP="$(MUTANT_KEEP_$(MUTANT))" \
	MUTANT_MACRO_LIBERTY="$(foreach size,64x64 32x46 128x64,$(KIT_LIB_DIR)/fakeregfile_$(size).lib)" \
	MUTANT_AIGER=$(MUTANT_ROOT)/proof/miter.aig \
	    yosys -q -c tools/mutants/miter.tcl -l $(MUTANT_ROOT)/proof/miter.log > /dev/null 2>&1 \
	    || { tail -20 $(MUTANT_ROOT)/proof/miter.log; exit 1; }
	timeout $(MUTANT_PROOF_SECONDS) yosys-abc -c "read_aiger $(MUTANT_ROOT)/proof/miter.aig; print_stats; strash; dprove -v -T 600" \
	    > $(MUTANT_ROOT)/proof/dprove.log 2>&1; echo "exit $$?" >> $(MUTANT_ROOT)/proof/dprove.log
	@grep -E 'i/o =|K-step|asserted in frame|Networks are|^exit' $(MUTANT_ROOT)/proof/dprove.log | sed 's/\x1b\[[0-9;]*m//g'
	@grep -q '^Networks are equivalent' $(MUTANT_ROOT)/proof/dprove.log \
	    && echo "mutant $(MUTANT): proved equal" \
	    || { echo "mutant $(MUTANT): FAIL, not proved equal"; exit 1; }

# Equivalence tool
# The mutated copy is synthesized like the block and compared with the frozen RTL from a reset
# of both domains, with free registers, since the mutated register differs from its partner.
MUTANT_EQCHECK_DIR = $(MUTANT_ROOT)/eqcheck

mutant-eqcheck: | $(SYNTH_LIBERTY)
	$(MUTANT_APPLY)
	rm -rf $(MUTANT_ROOT)/synth $(MUTANT_EQCHECK_DIR)
	mkdir -p $(MUTANT_ROOT)/synth $(MUTANT_EQCHECK_DIR)/in
	SYNTH_DIR=$(MUTANT_ROOT)/synth SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEF="$(SYNTH_LEF)" \
	SYNTH_SOURCES="$(patsubst rtl/%,$(MUTANT_SRC)/rtl/%,$(SYNTH_SOURCES))" \
	SYNTH_SDC_DIRS="/opt/signoff $(KIT_LIB_DIR) $(SYNTH_DIR)/liberty" \
	    gatesyn tools/synth.tcl > $(MUTANT_ROOT)/synth/synth.log 2>&1 \
	    || { tail -30 $(MUTANT_ROOT)/synth/synth.log; exit 1; }
	gatesyn ref --top fbc $(addprefix --lib ,$(SYNTH_LIBERTY)) \
	    --findings $(MUTANT_EQCHECK_DIR)/in/ref.findings -o $(MUTANT_EQCHECK_DIR)/in/ref.v $(SYNTH_SOURCES) \
	    > $(MUTANT_EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(MUTANT_EQCHECK_DIR)/ref.log; exit 1; }
	cp $(MUTANT_ROOT)/synth/fbc.v $(MUTANT_EQCHECK_DIR)/in/fbc.v
	cp -r $(MUTANT_ROOT)/synth/stages $(MUTANT_EQCHECK_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@BUDGET@|$(MUTANT_EQCHECK_BUDGET)|" \
	    tools/mutants/reset.yaml > $(MUTANT_EQCHECK_DIR)/job.yaml
	cd "$$(realpath $(MUTANT_EQCHECK_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -o 'Verdict: .*' run.log | cut -c 1-400; \
	    echo "mutant $(MUTANT): eqcheck exit $$status"; exit $$status

# Access survivors
# The kept part runs on both clocks, and the miter is checked under the APB hold rule unless
# MUTANT_RULE is emptied. The reference is rtl/ and the mutated copy rtl/ with the mutant's patch.
MUTANTS_APB_DIR ?= build/mutants-apb
MUTANT_RULE ?= tools/mutants/apb_hold.sv
MUTANT_APB_KEEP := u_apb_regs u_apb_reset_sync u_core_reset_sync
MUTANT_KEEP_access_clear := $(MUTANT_APB_KEEP)
MUTANT_KEEP_access_load := $(MUTANT_APB_KEEP)
MUTANT_KEEP_access_clear_zero := $(MUTANT_APB_KEEP)

MUTANT_APB_ROOT = $(MUTANTS_APB_DIR)/$(MUTANT)

.PHONY: mutant-proofs-apb mutant-proof-apb
mutant-proofs-apb: MUTANTS = access_clear access_load
mutant-proofs-apb:
	$(call MUTANT_EACH,mutant-proof-apb)

mutant-proof-apb:
	@test -n "$(MUTANT)" -a -f tools/mutants/$(MUTANT).patch || { echo "no patch for mutant '$(MUTANT)'"; exit 1; }
	rm -rf $(MUTANT_APB_ROOT)
	mkdir -p $(MUTANT_APB_ROOT)/golden $(MUTANT_APB_ROOT)/src $(MUTANT_APB_ROOT)/proof
	cp -r rtl $(MUTANT_APB_ROOT)/golden/rtl
	cp -r rtl $(MUTANT_APB_ROOT)/src/rtl
	patch -p1 --fuzz=0 -d $(MUTANT_APB_ROOT)/src --quiet < tools/mutants/$(MUTANT).patch
	MUTANT_DESIGN=design.json MUTANT_RULE="$(MUTANT_RULE)" \
	MUTANT_GOLDEN=$(abspath $(MUTANT_APB_ROOT)/golden) MUTANT_COPY=$(abspath $(MUTANT_APB_ROOT)/src) \
	MUTANT_KEEP="$(MUTANT_KEEP_$(MUTANT))" \
	MUTANT_MACRO_LIBERTY="$(foreach size,64x64 32x46 128x64,$(KIT_LIB_DIR)/fakeregfile_$(size).lib)" \
	MUTANT_AIGER=$(MUTANT_APB_ROOT)/proof/miter.aig \
	    yosys -q -c tools/mutants/miter_clocks.tcl -l $(MUTANT_APB_ROOT)/proof/miter.log > /dev/null 2>&1 \
	    || { tail -20 $(MUTANT_APB_ROOT)/proof/miter.log; exit 1; }
	timeout $(MUTANT_PROOF_SECONDS) yosys-abc -c "read_aiger $(MUTANT_APB_ROOT)/proof/miter.aig; print_stats; strash; dprove -v -T 600; write_cex -n $(MUTANT_APB_ROOT)/proof/trace.cex" \
	    > $(MUTANT_APB_ROOT)/proof/dprove.log 2>&1; echo "exit $$?" >> $(MUTANT_APB_ROOT)/proof/dprove.log
	@grep -E 'i/o =|K-step|asserted in frame|Networks are|^exit' $(MUTANT_APB_ROOT)/proof/dprove.log | sed 's/\x1b\[[0-9;]*m//g'
	@grep -q '^Networks are equivalent' $(MUTANT_APB_ROOT)/proof/dprove.log \
	    && echo "mutant $(MUTANT): proved equal$(if $(MUTANT_RULE), under $(notdir $(MUTANT_RULE)))" \
	    || { echo "mutant $(MUTANT): FAIL, not proved equal$(if $(MUTANT_RULE), under $(notdir $(MUTANT_RULE)))"; exit 1; }
