# Power split of the signed-off layout at TT, on the workload's activity

POWER_SIGNOFF ?= build/signoff/fbc
POWER_DATABASE ?= $(POWER_SIGNOFF)/layout/final.odb
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/TT.spef
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_LIMITS ?= signoff/fbc.limits.toml
POWER_DIR ?= build/checks/power
POWER_THREADS ?= 4

.PHONY: power-split
power-split:
	@mkdir -p $(POWER_DIR)
	POWER_LIBERTY="$(call views_liberty,TT)" POWER_DATABASE=$(POWER_DATABASE) POWER_SPEF=$(POWER_SPEF) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORT=$(POWER_REPORT) POWER_LIMITS=$(POWER_LIMITS) \
	  POWER_WORK=$(POWER_DIR)/liberty \
	  openroad -no_splash -threads $(POWER_THREADS) -exit scripts/power_split.tcl > $(POWER_DIR)/power_split.log 2>&1; \
	  status=$$?; grep -a -v '^\[WARNING STA-1212\]' $(POWER_DIR)/power_split.log; exit $$status
