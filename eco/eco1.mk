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

# Synthesis of the patched copy with the release's script and settings
ECO1_SYNTH_SOURCES = $(patsubst rtl/%,$(ECO1_DIR)/rtl/%,$(SYNTH_SOURCES))

.PHONY: eco1-synth
eco1-synth: $(ECO1_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth SYNTH_SOURCES="$(ECO1_SYNTH_SOURCES)"
