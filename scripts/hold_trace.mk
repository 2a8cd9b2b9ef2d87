# each hold check that misses the margin without its hold buffers, taken
# apart into clock skew and data path, and a trial without the buffers that
# sit beyond the margin (scripts/hold_trace.tcl, then scripts/hold_trace);
# HOLD_TRACE_COMPARE names the trace folder of another layout

HOLD_TRACE_DEF ?= $(ROUTE_DIR)/final.def
HOLD_TRACE_CTS_DEF ?= $(CTS_DIR)/cts.def
HOLD_TRACE_DIR ?= $(BUILD)/reports/hold_trace
HOLD_TRACE_MODES ?= func capture shift bist
HOLD_TRACE_MARGIN ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)
# checks with their buffers are listed up to this slack
HOLD_TRACE_CAP ?= 40
HOLD_TRACE_THREADS ?= $(NUM_CORES)
HOLD_TRACE_COMPARE ?=
HOLD_TRACE_FLAGS = --dir $(HOLD_TRACE_DIR) --modes '$(HOLD_TRACE_MODES)' --margin $(HOLD_TRACE_MARGIN) \
  --cap $(HOLD_TRACE_CAP) --logs $(FLOW_WORK)/logs/asap7/$(DESIGN)/base $(HOLD_TRACE_LOG_FLAGS)
HOLD_TRACE_ENV = $(TIMING_ENV) SLOW_LIBS='$(call corner_libs,SS)' FAST_LIBS='$(call corner_libs,FF)' \
  DEF=$(HOLD_TRACE_DEF) CTS_DEF=$(HOLD_TRACE_CTS_DEF) HOLD_MARGIN=$(HOLD_TRACE_MARGIN) TRACE_CAP=$(HOLD_TRACE_CAP) \
  SPARE_PREFIX='$(SPARE_PREFIX)' \
  TRACE_SURPLUS=$(HOLD_TRACE_DIR)/surplus.txt TRIAL_DEF=$(HOLD_TRACE_DIR)/trial.def THREADS=$(HOLD_TRACE_THREADS) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 ROUTING_LAYER_ADJUSTMENT=0.25

# one session of the timer for the part named in $part
HOLD_TRACE_RUN = mode=$${part%_extracted}; mode=$${mode\#trial_}; \
  case $$mode in layout|cts|trial) sdc=func ;; *) sdc=$$mode ;; esac; \
  $(HOLD_TRACE_ENV) TRACE_PART=$$part TRACE_MODE=$$mode MODE_SDC=constraints/$$sdc.sdc \
    TRACE_OUT=$(HOLD_TRACE_DIR)/$$part.tsv $(TIMER) scripts/hold_trace.tcl > $(HOLD_TRACE_DIR)/$$part.log 2>&1 \
    || { tail -20 $(HOLD_TRACE_DIR)/$$part.log; echo "FAIL hold trace: $$part"; exit 1; }

.PHONY: hold-trace
hold-trace:
	@rm -rf $(HOLD_TRACE_DIR) && mkdir -p $(HOLD_TRACE_DIR)
	@for part in layout cts $(foreach mode,$(HOLD_TRACE_MODES),$(mode) $(mode)_extracted); do $(HOLD_TRACE_RUN); done
	@$(PYTHON) scripts/hold_trace $(HOLD_TRACE_FLAGS) --surplus-out $(HOLD_TRACE_DIR)/surplus.txt
	@for part in trial $(addprefix trial_,$(HOLD_TRACE_MODES)); do $(HOLD_TRACE_RUN); done
	@rm -f $(HOLD_TRACE_DIR)/*.spef $(HOLD_TRACE_DIR)/trial.def
	$(PYTHON) scripts/hold_trace $(HOLD_TRACE_FLAGS) --trial $(if $(HOLD_TRACE_COMPARE),--compare $(HOLD_TRACE_COMPARE)) \
	  --report $(HOLD_TRACE_DIR)/trace.txt
