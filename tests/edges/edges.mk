# directed test of the clk to clk_reg edges of a dropped pair and of a read of
# PEAK_FULLNESS, on the RTL and on a copy with release 1.4's clock, where it must fail

EDGE_DIR ?= $(BUILD)/edges
EDGE_PATCH ?= tests/edges/release_1_4_clock.patch
EDGE_BENCH = $(sort $(wildcard tb/models/*.sv)) $(1) tests/edges/edge_tb.sv
EDGE_OLD_DIR = $(EDGE_DIR)/release_1_4

# failures that release 1.4's clock must give, one for each case
EDGE_PAIRS_FAILURE := FAIL pairs_dropped: pair accepted between clk_reg edges counted on clk_reg edge 2
EDGE_PEAK_FAILURE := FAIL peak_fullness: read sampled on the recording edge

.PHONY: edge-test
edge-test:
	@rm -rf $(EDGE_DIR) && mkdir -p $(EDGE_OLD_DIR)
	@printf '%s\n' $(call EDGE_BENCH,$(RTL)) > $(EDGE_DIR)/rtl.f
	@$(SIMULATE) $(EDGE_DIR)/rtl.f edge_tb > $(EDGE_DIR)/rtl.log 2>&1; status=$$?; \
	  grep -h "^PASS\|FAIL" $(EDGE_DIR)/rtl.log; \
	  if test $$status -eq 0 && grep -q "^edge_tb: 2 cases passed" $(EDGE_DIR)/rtl.log; then \
	    echo "edge-test rtl: $$(grep '^edge_tb:' $(EDGE_DIR)/rtl.log | sed 's/^edge_tb: //')"; \
	  else echo "edge-test rtl: FAIL (exit $$status, log $(EDGE_DIR)/rtl.log)"; tail -5 $(EDGE_DIR)/rtl.log; exit 1; fi
	@cp -r rtl $(EDGE_OLD_DIR)/rtl && patch -s -d $(EDGE_OLD_DIR) -p1 < $(EDGE_PATCH) \
	  || { echo "edge-test release 1.4: FAIL, $(EDGE_PATCH) does not apply"; exit 1; }
	@printf '%s\n' $(call EDGE_BENCH,$(addprefix $(EDGE_OLD_DIR)/,$(RTL))) > $(EDGE_DIR)/release_1_4.f
	@$(SIMULATE) $(EDGE_DIR)/release_1_4.f edge_tb > $(EDGE_DIR)/release_1_4.log 2>&1; status=$$?; \
	  log=$(EDGE_DIR)/release_1_4.log; \
	  test -s $$log || { echo "edge-test release 1.4: FAIL, no log"; exit 1; }; \
	  grep -h "FAIL" $$log | sed 's/^.*FAIL/FAIL/'; \
	  if test $$status -ne 0 && grep -q "$(EDGE_PAIRS_FAILURE)" $$log && grep -q "$(EDGE_PEAK_FAILURE)" $$log \
	    && grep -q "FAIL edge_tb: 2 failed checks" $$log && ! grep -q "FAIL setup" $$log; then \
	    echo "edge-test release 1.4: fails as required, in the pairs_dropped and the PEAK_FULLNESS case"; \
	  else echo "edge-test release 1.4: FAIL, the run did not fail as required (exit $$status, log $$log)"; exit 1; fi

# the same transfers in the routed layout: the hold check of each clk to
# clk_reg path at SS and FF in func, on the hand-off's netlist and parasitics
EDGE_TIMING_DIR ?= $(BUILD)/reports/edge_timing

.PHONY: edge-timing
edge-timing:
	@rm -rf $(EDGE_TIMING_DIR) && mkdir -p $(EDGE_TIMING_DIR)
	@for file in $(HANDOFF_DIR)/slice_encoder.v $(HANDOFF_DIR)/slice_encoder.spef; do \
	  test -s $$file || { echo "FAIL edge timing: no $$file"; exit 1; }; done
	@status=0; $(foreach corner,SS FF,LIBS='$(call corner_libs,$(corner))' CORNER=$(corner) $(HANDOFF_NETLIST_ENV) \
	  MODE_SDC=constraints/func.sdc OUT=$(EDGE_TIMING_DIR)/$(corner).txt \
	  $(TIMER) tests/edges/edge_timing.tcl > $(EDGE_TIMING_DIR)/$(corner).log 2>&1 || status=1; \
	  cat $(EDGE_TIMING_DIR)/$(corner).txt 2>/dev/null || { tail -5 $(EDGE_TIMING_DIR)/$(corner).log; status=1; };) \
	  test $$status -eq 0 || exit 1
	@{ cat constraints/func.sdc; echo 'set_clock_latency -source 300 [get_clocks clk_reg]'; } > $(EDGE_TIMING_DIR)/late.sdc
	@LIBS='$(call corner_libs,FF)' CORNER=FF $(HANDOFF_NETLIST_ENV) MODE_SDC=$(EDGE_TIMING_DIR)/late.sdc \
	  OUT=$(EDGE_TIMING_DIR)/late.txt $(TIMER) tests/edges/edge_timing.tcl > $(EDGE_TIMING_DIR)/late.log 2>&1 \
	  && { echo "FAIL edge timing: a clk_reg 300 ps late passes"; exit 1; } \
	  || grep -q "^FAIL pairs_dropped FF hold" $(EDGE_TIMING_DIR)/late.txt \
	  && echo "edge timing: with clk_reg 300 ps late the hold checks fail, as they must" \
	  || { echo "FAIL edge timing: the late clk_reg did not fail the hold check"; exit 1; }
