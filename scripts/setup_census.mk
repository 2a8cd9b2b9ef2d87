# setup census at placement and at global route: every endpoint under the
# release bar of setup in func and capture at SS, by unit and by start and end
# register group, with the worst path of each group pair taken apart
# (scripts/setup_census.tcl, then scripts/setup_census)

SETUP_CENSUS_DIR ?= $(BUILD)/reports/setup_census
SETUP_CENSUS_MODES ?= func capture
# the release bar of setup at sign-off, in ps
SETUP_CENSUS_MARGIN ?= 25
SETUP_CENSUS_THREADS ?= $(NUM_CORES)
SETUP_CENSUS_STAGES ?= place grt
SETUP_CENSUS_END_CELLS ?=
SETUP_CENSUS_MACRO_DERATE ?=
SETUP_CENSUS_FLOOR ?=
SETUP_CENSUS_ENV = LIBS='$(call corner_libs,SS)' FLOW_DIR=flow LAYER_RC=flow/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) MARGIN=$(SETUP_CENSUS_MARGIN) \
  THREADS=$(SETUP_CENSUS_THREADS) END_CELLS='$(SETUP_CENSUS_END_CELLS)'

# placement: ideal clocks and placement parasitics; global route: the built
# tree and the global routes' parasitics; route: the final database with the
# clock report's extraction at SS
setup_census_odb = $(if $(filter place,$(1)),$(PLACE_DIR)/placed.odb,$(if $(filter route,$(1)),$(FLOW_RESULTS)/6_final.odb,$(ROUTE_DIR)/global.odb))
setup_census_stage_env = ODB=$(call setup_census_odb,$(1)) PROPAGATED=$(if $(filter place,$(1)),0,1) \
  GLOBAL_ROUTE=$(if $(filter grt,$(1)),1,0) ROUTING_LAYER_ADJUSTMENT=$(call flow_setting,ROUTING_LAYER_ADJUSTMENT) \
  SPEF=$(if $(filter route,$(1)),$(BUILD)/reports/clock_report_SS.spef) MACRO_LATE_DERATE='$(SETUP_CENSUS_MACRO_DERATE)'

.PHONY: setup-census
setup-census:
	@rm -rf $(SETUP_CENSUS_DIR) && mkdir -p $(SETUP_CENSUS_DIR)
	@$(foreach stage,$(SETUP_CENSUS_STAGES),$(foreach mode,$(SETUP_CENSUS_MODES),\
	  test -f $(call setup_census_odb,$(stage)) || { echo "FAIL setup census: no database $(call setup_census_odb,$(stage))"; exit 1; }; \
	  $(SETUP_CENSUS_ENV) $(call setup_census_stage_env,$(stage)) MODE_SDC=constraints/$(mode).sdc \
	    OUT=$(SETUP_CENSUS_DIR)/$(stage)_$(mode).tsv PAIRS=$(SETUP_CENSUS_DIR)/$(stage)_$(mode)_pairs.tsv \
	    PATHS=$(SETUP_CENSUS_DIR)/$(stage)_$(mode)_paths.txt CLOCKS=$(SETUP_CENSUS_DIR)/$(stage)_$(mode)_clocks.tsv \
	    $(TIMER) scripts/setup_census.tcl > $(SETUP_CENSUS_DIR)/$(stage)_$(mode).log 2>&1 \
	    || { tail -20 $(SETUP_CENSUS_DIR)/$(stage)_$(mode).log; echo "FAIL setup census: $(stage) $(mode)"; exit 1; }; \
	  grep -h "^setup census" $(SETUP_CENSUS_DIR)/$(stage)_$(mode).log \
	    || { echo "FAIL setup census: $(stage) $(mode) wrote no summary"; exit 1; };))
	$(PYTHON) scripts/setup_census --dir $(SETUP_CENSUS_DIR) --stages '$(SETUP_CENSUS_STAGES)' \
	  --modes '$(SETUP_CENSUS_MODES)' --margin $(SETUP_CENSUS_MARGIN) --report $(SETUP_CENSUS_DIR)/census.txt \
	  $(if $(SETUP_CENSUS_FLOOR),--floor $(SETUP_CENSUS_FLOOR))

# every path into the rate control loop's registers and its table, with the
# worst of each register group pair: the loop's budget stage by stage, on the
# final layout's extraction at SS, which must keep the 25 ps bar both with
# the table's typical view derated as the constraints do (10%) and derated by
# 1.36, the ratio of the tree's SS to TT delay in release 1.5, for a macro
# without an SS view
RATE_LOOP_STAGE ?= route

.PHONY: rate-loop-census
rate-loop-census:
	$(MAKE) --no-print-directory setup-census SETUP_CENSUS_DIR=$(BUILD)/reports/rate_loop SETUP_CENSUS_STAGES=$(RATE_LOOP_STAGE) \
	  SETUP_CENSUS_MODES=func SETUP_CENSUS_MARGIN=1000 SETUP_CENSUS_END_CELLS='u_rate_control.*' SETUP_CENSUS_FLOOR=25
	$(MAKE) --no-print-directory setup-census SETUP_CENSUS_DIR=$(BUILD)/reports/rate_loop_slow_table SETUP_CENSUS_STAGES=$(RATE_LOOP_STAGE) \
	  SETUP_CENSUS_MODES=func SETUP_CENSUS_MARGIN=1000 SETUP_CENSUS_END_CELLS='u_rate_control.*' SETUP_CENSUS_FLOOR=25 \
	  SETUP_CENSUS_MACRO_DERATE='fakeram7_64x28 1.36'
