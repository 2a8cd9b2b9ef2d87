# tool choice: synthesis by gatesyn, layout by laypnr (OpenROAD's commands and the flow's scripts)

SYNTH_TOOL ?= gatesyn
ROUTER ?= /usr/local/bin/laypnr
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(ROUTER) -version 2>&1 | tail -1)

# synthesis reads its settings from the environment, see tools/synth.tcl
run_synthesis = SYNTH_TOP='$(DESIGN)' SYNTH_SOURCES='$(abspath $(RTL))' SYNTH_SDC='$(abspath $(FLOW_SDC))' \
  SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
  SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_THREADS='$(NUM_CORES)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_UNITS='$(UNITS)' \
  SYNTH_OUT_DIR='$(abspath $(1))' SYNTH_REPORT_DIR='$(abspath $(1))' \
  $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# lines of the synthesis log that tell cells, area and whether the clock is met
synthesis_summary = grep -h "FLOW-040\|FLOW-042\|FLOW-044\|OUT-012" $(1)/synth.log || true

# a constraint that synthesis could not apply (SDC-002) stops the flow
synthesis_constraints_check = if grep -h "SDC-002" $(1)/synth.log; then \
  echo "synthesis could not apply all constraints"; exit 1; fi

# the global-route stage pads hold only at the ends under the margin; without
# this option the router keeps padding ends that already meet it
GRT_HOLD_REPAIR_ARGS ?= -hold_missed_only

# the ECO stage pads only the ends under its hold margin as well; without the
# option it added 341 buffers for 5 such ends in a trial build of release 1.2
ECO_HOLD_REPAIR_ARGS ?= -hold_missed_only

# the flow's make runs every layout step in the router
FLOW_TOOL_VARS = OPENROAD_EXE=$(ROUTER) GRT_HOLD_REPAIR_ARGS='$(GRT_HOLD_REPAIR_ARGS)'

# the project's own timing scripts run in the router too
TIMER = $(ROUTER) -exit

# the router's message for the nets that its noise cures changed, which the
# hold census counts in the stage logs
HOLD_CENSUS_LOG_FLAGS = --noise-message RSZ-9970

# the router's messages that count hold endpoints and inserted hold buffers in
# its stage logs, which the hold trace reads
HOLD_TRACE_LOG_FLAGS = --found-message RSZ-0046 --inserted-message RSZ-0032

# the metal-only ECO holds the nets that it routes again to its layers through
# the router's own command, kept in this hook
NET_LAYERS_HOOK ?= tools/net_layers.tcl
