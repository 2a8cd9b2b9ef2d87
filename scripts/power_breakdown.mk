# power and standard-cell area of a signed-off layout by class of cell and by unit
# (scripts/power_breakdown.tcl, then scripts/power_breakdown)

POWER_RUN ?= $(BUILD_ROOT)/signoff/$(SIGNOFF_NAME)
POWER_DEF ?= $(ROUTE_DIR)/final.def
POWER_CONFIG ?= $(SIGNOFF_CONFIG)
# layout.tsv of make hold-census on the same layout, if there is one
POWER_CENSUS ?=
POWER_DIR ?= $(BUILD)/reports/power_breakdown
POWER_THREADS ?= 3

.PHONY: power-breakdown
power-breakdown:
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_breakdown prepare --run $(POWER_RUN) --pins $(POWER_DIR)/pins.tsv --spare-prefix '$(SPARE_PREFIX)'
	@LEFS='$(LEFS)' DEF=$(POWER_DEF) \
	  PORTS_SDC=$(POWER_RUN)/power/ports.sdc PINS=$(POWER_DIR)/pins.tsv OUT=$(POWER_DIR)/timer.tsv \
	  THREADS=$(POWER_THREADS) $(TIMER) scripts/power_breakdown.tcl > $(POWER_DIR)/timer.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/timer.log; echo "FAIL power breakdown: timer session"; exit 1; }
	$(PYTHON) scripts/power_breakdown report --run $(POWER_RUN) --def $(POWER_DEF) --config $(POWER_CONFIG) \
	  $(foreach lef,$(LEFS),--lef $(lef)) --timer $(POWER_DIR)/timer.tsv $(if $(POWER_CENSUS),--census $(POWER_CENSUS)) \
	  --spare-prefix '$(SPARE_PREFIX)' --out $(POWER_DIR)
