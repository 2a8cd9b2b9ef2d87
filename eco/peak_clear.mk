# release 1.1: a write to PEAK_FULLNESS clears it, as a functional ECO on the
# routed database of release 1.0 (specification, section Release 1.1)

PEAK_BUILD := $(BUILD_ROOT)/peak_clear

# the ECO's checks run release 1.0's targets on its build folder, where these
# rules are left out
ifneq ($(BUILD),$(PEAK_BUILD))

PEAK_SOURCE := $(PEAK_BUILD)/source
PEAK_PATCHES := eco/peak_clear/rtl.patch eco/peak_clear/tb.patch
PEAK_RTL := $(addprefix $(PEAK_SOURCE)/,$(RTL))
PEAK_NETLIST := $(PEAK_BUILD)/synth/$(DESIGN).v
PEAK_ECO_DIR := $(PEAK_BUILD)/eco
PEAK_ROUTE_DIR := $(PEAK_BUILD)/route
PEAK_FLOW_WORK := $(PEAK_BUILD)/flow
PEAK_FLOW_RESULTS := $(PEAK_FLOW_WORK)/results/asap7/$(DESIGN)/base
PEAK_CONFIG := signoff/$(DESIGN)_peak_clear.toml

.PHONY: peak-clear-source peak-clear-synth peak-clear-eco peak-clear-gds peak-clear-checks peak-clear-shift \
        peak-clear-equivalence peak-clear-handoff peak-clear-handoff-signed peak-clear-timing peak-clear-proof

# release 1.0's sources with the patches applied, in the build folder
peak-clear-source: $(PEAK_SOURCE)/applied

$(PEAK_SOURCE)/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(wildcard tb/*.sv tb/models/*.sv) $(PEAK_PATCHES),)

$(PEAK_SOURCE)/applied: $(PEAK_SOURCE)/inputs.sha256
	rm -rf $(PEAK_SOURCE)/rtl $(PEAK_SOURCE)/tb
	cp -r rtl tb $(PEAK_SOURCE)/
	@for patch in $(PEAK_PATCHES); do \
	  patch -p1 -d $(PEAK_SOURCE) --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "patches applied: $(PEAK_PATCHES)"
	@touch $@

# the patched RTL synthesized with release 1.0's script and settings, which the
# ECO netlist is proved equal to
peak-clear-synth: $(PEAK_SOURCE)/applied
	$(MAKE) --no-print-directory synth BUILD=$(PEAK_BUILD) RTL='$(PEAK_RTL)'

# the ECO on the final database of release 1.0. The router keeps release 1.0's
# top layer, because with M6 as the top it routed every net with a wire on M7
# again (1,644 nets); the frozen check holds M7 and above unchanged.
PEAK_ECO_ENV = ECO_DIR=$(PEAK_ECO_DIR) ECO_THREADS=$(ECO_THREADS) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  MIN_CLK_ROUTING_LAYER=M5 ROUTING_LAYER_ADJUSTMENT=0.25 FILL_CELLS='$(ECO_FILL_CELLS)'

$(PEAK_ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/final.def FORCE
	$(call stamp,$(ROUTE_DIR)/final.def eco/peak_clear/eco.tcl,$(PEAK_ECO_ENV))

$(PEAK_ECO_DIR)/eco.odb: $(PEAK_ECO_DIR)/inputs.sha256
	@rm -f $(PEAK_ECO_DIR)/*.odb $(PEAK_ECO_DIR)/*.txt $(PEAK_ECO_DIR)/*.rpt
	$(PEAK_ECO_ENV) ECO_IN=$(FLOW_RESULTS)/6_final.odb ECO_OUT=$@.next \
	  $(TIMER) eco/peak_clear/eco.tcl > $(PEAK_ECO_DIR)/eco.log 2>&1 || { tail -20 $(PEAK_ECO_DIR)/eco.log; exit 1; }
	@grep -h "^cells\|rule check" $(PEAK_ECO_DIR)/eco.txt
	mv $@.next $@

peak-clear-eco: $(PEAK_ECO_DIR)/eco.odb

# the final report and GDS of the flow, run on the ECO's database
PEAK_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(PEAK_FLOW_WORK)) \
  FLOW_DIR=$(CURDIR)/flow STAGE_DIR=$(abspath $(PEAK_BUILD)) \
  SYNTH_NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) TEST_SDC=$(abspath $(TEST_SDC)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(FLOW_TOOL_VARS)

$(PEAK_ROUTE_DIR)/final.def: $(PEAK_ECO_DIR)/eco.odb
	rm -rf $(PEAK_FLOW_WORK) && mkdir -p $(PEAK_FLOW_RESULTS) $(PEAK_ROUTE_DIR)
	cp $(FLOW_RESULTS)/5_route.sdc $(PEAK_FLOW_RESULTS)/5_route.sdc
	cp $< $(PEAK_FLOW_RESULTS)/5_route.odb
	$(call timed,$(PEAK_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,final report,$(PEAK_ROUTE_DIR))
	cp $(PEAK_FLOW_RESULTS)/6_final.v $(PEAK_ROUTE_DIR)/final.v
	cp $(PEAK_FLOW_RESULTS)/6_final.def $@

$(PEAK_ROUTE_DIR)/final.gds: $(PEAK_ROUTE_DIR)/final.def
	$(call timed,$(PEAK_FLOW_MAKE) do-gds,gds,$(PEAK_ROUTE_DIR))
	cp $(PEAK_FLOW_RESULTS)/6_final.gds $@

peak-clear-gds: peak-clear-synth $(PEAK_ROUTE_DIR)/final.gds

# No flop is added, so the chain order is that of release 1.0. It is copied
# for the ECO's checks and hand-off, and the shift simulation on the ECO
# netlist confirms it flop by flop.
PEAK_CHAINS := $(PEAK_BUILD)/cts/scan_chains.txt

$(PEAK_CHAINS): $(CTS_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# the own checks on the ECO's layout and netlist, as on release 1.0
PEAK_CHECK_VARS = BUILD=$(PEAK_BUILD) RTL='$(PEAK_RTL)' FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
  FLOORPLAN_CHECK_DEF=$(PEAK_ROUTE_DIR)/final.def CHAIN_FILE=$(PEAK_CHAINS) SCAN_CHAINS=$(PEAK_CHAINS) \
  -o $(PEAK_ROUTE_DIR)/final.def -o $(PEAK_BUILD)/place/placed.odb

peak-clear-checks: peak-clear-gds $(PEAK_CHAINS)
	@mkdir -p $(PEAK_BUILD)/reports
	$(MAKE) --no-print-directory -k check-floorplan clock-report slvt-share netsim equivalence $(PEAK_CHECK_VARS)
	$(MAKE) --no-print-directory peak-clear-proof

# worst slacks of each mode on extracted wires before and after the ECO, and
# those of the paths that it changed
PEAK_TIMING_DIR := $(PEAK_BUILD)/reports/timing
PEAK_TIMING_THREADS ?= $(NUM_CORES)

peak-clear-timing: $(PEAK_ROUTE_DIR)/final.def
	@rm -rf $(PEAK_TIMING_DIR) && mkdir -p $(PEAK_TIMING_DIR)
	@for mode in $(ECO_MODES); do for label in before after; do \
	  if [ $$label = before ]; then database=$(FLOW_RESULTS)/6_final.odb; else database=$(PEAK_FLOW_RESULTS)/6_final.odb; fi; \
	  $(TIMING_ENV) SLOW_LIBS='$(call corner_libs,SS)' FAST_LIBS='$(call corner_libs,FF)' TIMING_THREADS=$(PEAK_TIMING_THREADS) \
	    TIMING_MODE=$$mode TIMING_LABEL=$$label TIMING_DB=$$database MODE_SDC=constraints/$$mode.sdc \
	    TIMING_SPEF=$(PEAK_TIMING_DIR)/$$mode.$$label.spef TIMING_OUT=$(PEAK_TIMING_DIR)/$$mode.$$label.txt \
	    $(TIMER) eco/peak_clear/timing.tcl > $(PEAK_TIMING_DIR)/$$mode.$$label.log 2>&1 \
	    || { tail -20 $(PEAK_TIMING_DIR)/$$mode.$$label.log; echo "FAIL timing $$mode $$label"; exit 1; }; \
	done; done
	@cat $(PEAK_TIMING_DIR)/*.txt | tee $(PEAK_TIMING_DIR)/summary.txt

# hand-off views of release 1.1 from the ECO's database, read back as those of
# release 1.0, and the delivered GDS against the one that its sign-off run judged
PEAK_HANDOFF_VARS = BUILD=$(PEAK_BUILD) HANDOFF_DESIGN=$(DESIGN)_peak_clear HANDOFF_CHAINS=$(PEAK_CHAINS) \
  -o $(PEAK_ROUTE_DIR)/final.def -o $(PEAK_ROUTE_DIR)/final.gds

peak-clear-handoff: $(PEAK_CHAINS)
	$(MAKE) --no-print-directory handoff $(PEAK_HANDOFF_VARS)

peak-clear-handoff-signed:
	$(MAKE) --no-print-directory handoff-signed $(PEAK_HANDOFF_VARS)

# Proof that a clear at an edge leaves 0 in peak_fullness, whatever update the
# loop has for that edge. The testbench can't see this at the ports, where such a
# block is free, so the proof stands for it and must fail on the variant in which
# the update wins.
PEAK_PROOF_DIR := $(PEAK_BUILD)/proof
PEAK_PROOF_FILES := $(PEAK_SOURCE)/rtl/slice_encoder_pkg.sv $(PEAK_SOURCE)/rtl/rate_control.sv \
  eco/peak_clear/proof/table_free.sv eco/peak_clear/proof/peak_clear_check.sv eco/peak_clear/proof/peak_clear.sby

peak-clear-proof: $(PEAK_SOURCE)/applied
	@rm -rf $(PEAK_PROOF_DIR) && mkdir -p $(PEAK_PROOF_DIR)/good $(PEAK_PROOF_DIR)/update_wins/rtl
	@cp $(PEAK_PROOF_FILES) $(PEAK_PROOF_DIR)/good/
	@cd $(PEAK_PROOF_DIR)/good && timeout $(MUTANT_WALL_S) $(SBY) -f peak_clear.sby > sby.log 2>&1; status=$$?; \
	  grep -h "summary: successful\|DONE" sby.log; \
	  test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" sby.log || { echo "FAIL peak_clear proof"; exit 1; }
	@cp $(PEAK_PROOF_FILES) $(PEAK_PROOF_DIR)/update_wins/ && cp $(PEAK_SOURCE)/rtl/rate_control.sv $(PEAK_PROOF_DIR)/update_wins/rtl/
	@cd $(PEAK_PROOF_DIR)/update_wins && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/eco/peak_clear/proof/update_wins.patch \
	  && mv rtl/rate_control.sv rate_control.sv \
	  && { timeout $(MUTANT_WALL_S) $(SBY) -f peak_clear.sby > sby.log 2>&1; true; } \
	  && grep -q "DONE (FAIL" sby.log && grep -q "Assert failed in peak_clear_check" sby.log \
	  || { echo "FAIL peak_clear proof: the variant in which the update wins was not refuted"; exit 1; }
	@echo "peak_clear proof: the clear wins at every edge; refuted on the variant in which the update wins"

# single checks of a built ECO, which the planted faults run
peak-clear-shift:
	$(MAKE) --no-print-directory shift-sim $(PEAK_CHECK_VARS)

peak-clear-equivalence:
	$(MAKE) --no-print-directory equivalence $(PEAK_CHECK_VARS)

endif
