# Setup slack into the register files' enables and the clock gates' enables, on a sign-off run

ENABLES_SIGNOFF ?= build/signoff/fbc
ENABLES_MODE ?= func
ENABLES_PERIOD ?= $(LAYOUT_CORE_PERIOD)

.PHONY: report-enables
report-enables:
	@mkdir -p $(CHECKS_DIR)
	CHECK_LIBERTY="$(call views_liberty,SS)" CHECK_DATABASE=$(ENABLES_SIGNOFF)/layout/final.odb \
	  CHECK_SPEF=$(ENABLES_SIGNOFF)/parasitics/SS.spef CHECK_MODE=$(ENABLES_MODE) CORE_PERIOD=$(ENABLES_PERIOD) \
	  openroad -no_splash -exit scripts/enable_paths.tcl > $(CHECKS_DIR)/enable_paths_$(ENABLES_MODE).log 2>&1; \
	  status=$$?; \
	  grep -a -v '^\[\|^read\|^source' $(CHECKS_DIR)/enable_paths_$(ENABLES_MODE).log; exit $$status
