# hold buffers of a routed layout by kind, cause, stage and the mode and corner
# that needs them (scripts/hold_census.tcl, then scripts/hold_census)

HOLD_CENSUS_DEF ?= $(ROUTE_DIR)/final.def
HOLD_CENSUS_CTS_DEF ?= $(CTS_DIR)/cts.def
HOLD_CENSUS_LOGS ?= $(FLOW_WORK)/logs/asap7/$(DESIGN)/base
HOLD_CENSUS_DIR ?= $(BUILD)/reports/hold_census
HOLD_CENSUS_MODES ?= func capture shift bist
# the flow's own hold margin
HOLD_CENSUS_MARGIN ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)
HOLD_CENSUS_THREADS ?= $(NUM_CORES)
# the bar of release 1.2, half of release 1.1's 3,558 (specification, section Release 1.2)
HOLD_BUFFER_LIMIT ?= 1800
HOLD_CENSUS_ENV = $(TIMING_ENV) SLOW_LIBS='$(call corner_libs,SS)' FAST_LIBS='$(call corner_libs,FF)' \
  DEF=$(HOLD_CENSUS_DEF) CTS_DEF=$(HOLD_CENSUS_CTS_DEF) HOLD_MARGIN=$(HOLD_CENSUS_MARGIN) SPARE_PREFIX='$(SPARE_PREFIX)' \
  THREADS=$(HOLD_CENSUS_THREADS) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 \
  ROUTING_LAYER_ADJUSTMENT=0.25

.PHONY: hold-census
hold-census:
	@rm -rf $(HOLD_CENSUS_DIR) && mkdir -p $(HOLD_CENSUS_DIR)
	@for part in layout $(HOLD_CENSUS_MODES); do \
	  $(HOLD_CENSUS_ENV) CENSUS_PART=$$part MODE_SDC=constraints/$$part.sdc CENSUS_OUT=$(HOLD_CENSUS_DIR)/$$part.tsv \
	    $(TIMER) scripts/hold_census.tcl > $(HOLD_CENSUS_DIR)/$$part.log 2>&1 \
	    || { tail -20 $(HOLD_CENSUS_DIR)/$$part.log; echo "FAIL hold census: $$part"; exit 1; }; \
	done
	$(PYTHON) scripts/hold_census --dir $(HOLD_CENSUS_DIR) --modes '$(HOLD_CENSUS_MODES)' \
	  --margin $(HOLD_CENSUS_MARGIN) --logs $(HOLD_CENSUS_LOGS) --eco-logs $(ECO_DIR) --limits signoff/$(SIGNOFF_NAME).limits.toml \
	  $(HOLD_CENSUS_LOG_FLAGS) --max-hold-buffers $(HOLD_BUFFER_LIMIT) --report $(HOLD_CENSUS_DIR)/census.txt
