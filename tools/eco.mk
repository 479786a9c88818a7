# Compare points of an ECO: eqcheck sweeps the release's synthesized netlist against the patched
# synthesis register by register and lists every point that differs. It runs in the real folder
# with its inputs one level below, as for the equivalence check.

ECO_COMPARE_DIR = $(ECO1_DIR)/compare

$(ECO_COMPARE_DIR)/points.txt: $(SYNTH_DIR)/fbc.v $(ECO1_DIR)/synth/fbc.v eco/compare_stubs.py \
    tools/eco_compare.yaml tools/eco_points.py | $(SYNTH_LIBERTY)
	rm -rf $(ECO_COMPARE_DIR)
	mkdir -p $(ECO_COMPARE_DIR)/in
	python3 eco/compare_stubs.py $(SYNTH_DIR)/fbc.v $(ECO1_DIR)/synth/fbc.v $(ECO_COMPARE_DIR)/in/release.v
	cp $(ECO1_DIR)/synth/fbc.v $(ECO_COMPARE_DIR)/in/patched.v
	sed "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" tools/eco_compare.yaml > $(ECO_COMPARE_DIR)/job.yaml
	cd "$$(realpath $(ECO_COMPARE_DIR))" && { eqcheck --config job.yaml > run.log 2>&1; echo "exit $$?" >> run.log; }
	python3 tools/eco_points.py $(ECO_COMPARE_DIR)/report.json $@.part
	mv $@.part $@
