# release 1.4: IRQ_STATUS bit 3 pairs_dropped, made in metal on the routed
# database of release 1.3 (specification, section Release 1.4)

PAIRS_BUILD := $(BUILD_ROOT)/pairs_dropped

# the ECO's checks run release 1.3's targets on its build folder, where these
# rules are left out
ifneq ($(BUILD),$(PAIRS_BUILD))

PAIRS_SOURCE := $(PAIRS_BUILD)/source
PAIRS_PATCHES := eco/pairs_dropped/rtl.patch eco/pairs_dropped/tb.patch
PAIRS_RTL := $(addprefix $(PAIRS_SOURCE)/,$(RTL))
PAIRS_NETLIST := $(PAIRS_BUILD)/synth/$(DESIGN).v
PAIRS_CONFIG := signoff/$(DESIGN)_pairs_dropped.toml

.PHONY: pairs-dropped-source pairs-dropped-synth

# release 1.3's sources with the patches applied, in the build folder
pairs-dropped-source: $(PAIRS_SOURCE)/applied

$(PAIRS_SOURCE)/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(wildcard tb/*.sv tb/models/*.sv) $(PAIRS_PATCHES),)

$(PAIRS_SOURCE)/applied: $(PAIRS_SOURCE)/inputs.sha256
	rm -rf $(PAIRS_SOURCE)/rtl $(PAIRS_SOURCE)/tb
	cp -r rtl tb $(PAIRS_SOURCE)/
	@for patch in $(PAIRS_PATCHES); do \
	  test -f $$patch || { echo "missing patch $$patch"; exit 1; }; \
	  patch -p1 -d $(PAIRS_SOURCE) --no-backup-if-mismatch -s < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "patches applied: $(PAIRS_PATCHES)"
	@touch $@

# the patched RTL synthesized with release 1.3's script and settings, which the
# ECO netlist is proved equal to
pairs-dropped-synth: $(PAIRS_SOURCE)/applied
	$(MAKE) --no-print-directory synth BUILD=$(PAIRS_BUILD) RTL='$(PAIRS_RTL)'

# clock arrivals at the clk_reg leaves around the island that the ECO takes its
# cells from, and at the registers that the new registers feed and are fed by,
# on release 1.3's extracted layout at SS and FF, one corner a session
PAIRS_LEAVES := $(foreach leaf,0 7 8 10 12 13,clknet_leaf_$(leaf)__0002_)
PAIRS_PARTNERS := u_reg_block.irq_status* u_reg_block.irq_enable* u_reg_block.event_dropped_pairs_q* \
  u_reg_block.w_data?3?$$* u_reg_block.w_strb?0?$$* u_reg_block.aw_word* u_reg_block.ar_word* u_reg_block.state* \
  u_reg_block.aw_full* u_reg_block.w_full* u_reg_block.ar_full* u_reg_block.reg_irq* u_reg_block.s_axi_rdata?3?$$* \
  u_reg_block.cfg_init_fullness?1?$$* u_clock_reset.u_reg_reset_sync.*
PAIRS_REPORTS := $(PAIRS_BUILD)/reports

.PHONY: pairs-dropped-leaves
pairs-dropped-leaves: $(CLOCK_REPORT)
	@mkdir -p $(PAIRS_REPORTS) && rm -f $(PAIRS_REPORTS)/leaves_*.txt
	@$(foreach corner,SS FF,$(TIMING_ENV) CORNER=$(corner) LIBS='$(call corner_libs,$(corner))' DEF=$(ROUTE_DIR)/final.def \
	  SPEF=$(BUILD)/reports/clock_report_$(corner).spef LEAVES='$(PAIRS_LEAVES)' PARTNERS='$(PAIRS_PARTNERS)' \
	  OUT=$(PAIRS_REPORTS)/leaves_$(corner).txt $(TIMER) eco/pairs_dropped/leaves.tcl > $(PAIRS_REPORTS)/leaves_$(corner).log 2>&1 \
	  || { tail -5 $(PAIRS_REPORTS)/leaves_$(corner).log; echo "FAIL clock arrivals at $(corner)"; exit 1; };)
	@cat $(PAIRS_REPORTS)/leaves_SS.txt $(PAIRS_REPORTS)/leaves_FF.txt

# the same on the ECO's layout, with the two new registers, from the parasitics
# of its clock report
.PHONY: pairs-dropped-leaves-after
pairs-dropped-leaves-after:
	@mkdir -p $(PAIRS_REPORTS) && rm -f $(PAIRS_REPORTS)/leaves_after_*.txt
	@$(foreach corner,SS FF,test -f $(PAIRS_REPORTS)/clock_report_$(corner).spef \
	  || { echo "FAIL no parasitics of the ECO's clock report at $(corner)"; exit 1; }; \
	  $(TIMING_ENV) CORNER=$(corner) LIBS='$(call corner_libs,$(corner))' DEF=$(PAIRS_ROUTE_DIR)/final.def \
	  SPEF=$(PAIRS_REPORTS)/clock_report_$(corner).spef LEAVES='$(PAIRS_LEAVES)' \
	  PARTNERS='$(PAIRS_PARTNERS) spare_i29_sdfhx1_?' OUT=$(PAIRS_REPORTS)/leaves_after_$(corner).txt \
	  $(TIMER) eco/pairs_dropped/leaves.tcl > $(PAIRS_REPORTS)/leaves_after_$(corner).log 2>&1 \
	  || { tail -5 $(PAIRS_REPORTS)/leaves_after_$(corner).log; echo "FAIL clock arrivals at $(corner)"; exit 1; };)
	@cat $(PAIRS_REPORTS)/leaves_after_SS.txt $(PAIRS_REPORTS)/leaves_after_FF.txt

# the ECO on the final database of release 1.3: spare cells of one island are
# rewired and only the nets that they touch are routed again, on M1 to M4
PAIRS_ECO_DIR := $(PAIRS_BUILD)/eco
PAIRS_SIGNAL_LAYERS ?= M2-M4
PAIRS_CLOCK_LAYERS ?= M2-M4
PAIRS_DETAIL_TOP ?= M7
PAIRS_ECO_THREADS ?= 4
PAIRS_ECO_ENV = ECO_DIR=$(PAIRS_ECO_DIR) ECO_THREADS=$(PAIRS_ECO_THREADS) NET_LAYERS_HOOK=$(NET_LAYERS_HOOK) \
  MIN_ROUTING_LAYER=$(firstword $(subst -, ,$(PAIRS_SIGNAL_LAYERS))) MAX_ROUTING_LAYER=$(lastword $(subst -, ,$(PAIRS_SIGNAL_LAYERS))) \
  MIN_CLK_ROUTING_LAYER=$(firstword $(subst -, ,$(PAIRS_CLOCK_LAYERS))) DETAIL_TOP_LAYER=$(PAIRS_DETAIL_TOP) ROUTING_LAYER_ADJUSTMENT=0.25

$(PAIRS_ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/final.def FORCE
	$(call stamp,$(ROUTE_DIR)/final.def eco/pairs_dropped/eco.tcl $(NET_LAYERS_HOOK),$(PAIRS_ECO_ENV))

# the ECO starts only from release 1.3's final layout as signed off (run signoff-15)
RELEASE_13_DEF_SHA256 := 420406fcfe5c5fd6f42b3d55fe902564351b80fd247d6e6c7961d3b336072441

$(PAIRS_ECO_DIR)/eco.odb: $(PAIRS_ECO_DIR)/inputs.sha256
	@echo "$(RELEASE_13_DEF_SHA256)  $(ROUTE_DIR)/final.def" | sha256sum --check --quiet \
	  || { echo "FAIL the final DEF of release 1.3 is not the one signed off"; exit 1; }
	@rm -f $(PAIRS_ECO_DIR)/*.odb $(PAIRS_ECO_DIR)/*.txt $(PAIRS_ECO_DIR)/*.rpt
	$(call timed,$(PAIRS_ECO_ENV) ECO_IN=$(FLOW_RESULTS)/6_final.odb ECO_OUT=$@.next \
	  $(TIMER) eco/pairs_dropped/eco.tcl > $(PAIRS_ECO_DIR)/eco.log 2>&1 || { tail -20 $(PAIRS_ECO_DIR)/eco.log; exit 1; },eco,$(PAIRS_ECO_DIR))
	@grep -h "^cells\|rule check" $(PAIRS_ECO_DIR)/eco.txt
	mv $@.next $@

.PHONY: pairs-dropped-eco
pairs-dropped-eco: $(PAIRS_ECO_DIR)/eco.odb

# the used spare cells, as the ECO's summary names them
PAIRS_USED := $(PAIRS_ECO_DIR)/used.txt

$(PAIRS_USED): $(PAIRS_ECO_DIR)/eco.odb
	@awk '$$1 == "used" { print $$2 }' $(PAIRS_ECO_DIR)/eco.txt > $@.next
	@test -s $@.next || { echo "FAIL the ECO's summary names no used spare cell"; exit 1; }
	@mv $@.next $@

# the final report and GDS of the flow, run on the ECO's database as the
# flow's filled database, so that no step places or fills again
PAIRS_ROUTE_DIR := $(PAIRS_BUILD)/route
PAIRS_FLOW_WORK := $(PAIRS_BUILD)/flow
PAIRS_FLOW_RESULTS := $(PAIRS_FLOW_WORK)/results/asap7/$(DESIGN)/base
PAIRS_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(PAIRS_FLOW_WORK)) \
  FLOW_DIR=$(CURDIR)/flow STAGE_DIR=$(abspath $(PAIRS_BUILD)) \
  SYNTH_NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) TEST_SDC=$(abspath $(TEST_SDC)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(FLOW_TOOL_VARS)

$(PAIRS_ROUTE_DIR)/final.def: $(PAIRS_ECO_DIR)/eco.odb
	rm -rf $(PAIRS_FLOW_WORK) && mkdir -p $(PAIRS_FLOW_RESULTS) $(PAIRS_ROUTE_DIR)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(PAIRS_FLOW_RESULTS)/
	cp $< $(PAIRS_FLOW_RESULTS)/6_1_fill.odb
	$(call timed,$(PAIRS_FLOW_MAKE) do-6_final.sdc do-6_report,final report,$(PAIRS_ROUTE_DIR))
	cp $(PAIRS_FLOW_RESULTS)/6_final.v $(PAIRS_ROUTE_DIR)/final.v
	cp $(PAIRS_FLOW_RESULTS)/6_final.def $@

$(PAIRS_ROUTE_DIR)/final.gds: $(PAIRS_ROUTE_DIR)/final.def
	$(call timed,$(PAIRS_FLOW_MAKE) do-gds,gds,$(PAIRS_ROUTE_DIR))
	cp $(PAIRS_FLOW_RESULTS)/6_final.gds $@

.PHONY: pairs-dropped-gds
pairs-dropped-gds: pairs-dropped-synth $(PAIRS_ROUTE_DIR)/final.gds $(PAIRS_USED)

# the chain order of release 1.3 with the two registers behind irq_status[0];
# the shift simulation of the ECO netlist confirms it flop by flop
PAIRS_CHAINS := $(PAIRS_BUILD)/cts/scan_chains.txt

$(PAIRS_CHAINS): $(CTS_DIR)/scan_chains.txt eco/pairs_dropped/chains.py
	@mkdir -p $(@D)
	$(PYTHON) eco/pairs_dropped/chains.py --base $< --after 'u_reg_block.irq_status[0]$$_DFF_P_' \
	  --insert spare_i29_sdfhx1_0 --insert spare_i29_sdfhx1_1 --master SDFHx1_ASAP7_75t_L --clock clk_reg -o $@

# The flow's ECO stage on the ECO's database, as a report: each mode must meet
# the stage's margins, so that its repair would add no cell. Its database is
# not used.
PAIRS_REPAIR_DIR := $(PAIRS_BUILD)/reports/repair

.PHONY: pairs-dropped-repair-check
pairs-dropped-repair-check: $(PAIRS_ECO_DIR)/eco.odb
	@rm -rf $(PAIRS_REPAIR_DIR) && mkdir -p $(PAIRS_REPAIR_DIR)
	@status=0; for mode in $(ECO_MODES); do \
	  $(ECO_ENV) ECO_DIR=$(PAIRS_REPAIR_DIR) ECO_MODE=$$mode MODE_SDC=constraints/$$mode.sdc ECO_IN=$< \
	    ECO_OUT=$(PAIRS_REPAIR_DIR)/$$mode.odb $(TIMER) flow/eco.tcl > $(PAIRS_REPAIR_DIR)/$$mode.log 2>&1 \
	    || { tail -5 $(PAIRS_REPAIR_DIR)/$$mode.log; status=1; }; \
	  grep -h "^$$mode " $(PAIRS_REPAIR_DIR)/$$mode.txt 2>/dev/null; \
	  grep -q "^$$mode *meets the margins" $(PAIRS_REPAIR_DIR)/$$mode.txt 2>/dev/null \
	    || { echo "FAIL repair check: the ECO stage would repair $$mode"; status=1; }; \
	  rm -f $(PAIRS_REPAIR_DIR)/$$mode.odb $(PAIRS_REPAIR_DIR)/*.spef; \
	done; exit $$status

# the own checks on the ECO's layout and netlist, as on release 1.3
PAIRS_CHECK_VARS = BUILD=$(PAIRS_BUILD) RTL='$(PAIRS_RTL)' FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
  FLOORPLAN_CHECK_DEF=$(PAIRS_ROUTE_DIR)/final.def CHAIN_FILE=$(PAIRS_CHAINS) SCAN_CHAINS=$(PAIRS_CHAINS) \
  SPARE_USED=$(PAIRS_USED) -o $(PAIRS_ROUTE_DIR)/final.def -o $(PAIRS_BUILD)/place/placed.odb

.PHONY: pairs-dropped-checks pairs-dropped-shift pairs-dropped-equivalence pairs-dropped-spares
pairs-dropped-checks: pairs-dropped-gds $(PAIRS_CHAINS)
	@mkdir -p $(PAIRS_BUILD)/reports
	$(MAKE) --no-print-directory -k check-floorplan clock-report slvt-share spare-check netsim equivalence $(PAIRS_CHECK_VARS)
	$(MAKE) --no-print-directory -k pairs-dropped-repair-check pairs-dropped-proof

# single checks of a built ECO, which the planted faults run
pairs-dropped-shift:
	$(MAKE) --no-print-directory shift-sim $(PAIRS_CHECK_VARS)

pairs-dropped-equivalence:
	$(MAKE) --no-print-directory equivalence $(PAIRS_CHECK_VARS)

pairs-dropped-spares:
	$(MAKE) --no-print-directory spare-check $(PAIRS_CHECK_VARS)

# hand-off views of release 1.4 from the ECO's database, read back as those of
# release 1.3, and the delivered GDS against the one that its sign-off run judged
PAIRS_HANDOFF_VARS = BUILD=$(PAIRS_BUILD) HANDOFF_DESIGN=$(DESIGN)_pairs_dropped HANDOFF_CHAINS=$(PAIRS_CHAINS) \
  FLOORPLAN_DIR=$(FLOORPLAN_DIR) HANDOFF_SPARES_USED=$(PAIRS_USED) \
  -o $(PAIRS_ROUTE_DIR)/final.def -o $(PAIRS_ROUTE_DIR)/final.gds

.PHONY: pairs-dropped-handoff pairs-dropped-handoff-signed
pairs-dropped-handoff: $(PAIRS_CHAINS) $(PAIRS_USED)
	$(MAKE) --no-print-directory handoff $(PAIRS_HANDOFF_VARS)

pairs-dropped-handoff-signed:
	$(MAKE) --no-print-directory handoff-signed $(PAIRS_HANDOFF_VARS)

# the chip places release 1.4 by release 1.3's abstract, so the two LEF views
# must be equal byte for byte
.PHONY: pairs-dropped-lef-check
pairs-dropped-lef-check:
	@for lef in $(BUILD)/handoff/$(DESIGN).lef $(PAIRS_BUILD)/handoff/$(DESIGN).lef; do \
	  test -f $$lef || { echo "FAIL LEF check: no $$lef"; exit 1; }; done
	@cmp -s $(BUILD)/handoff/$(DESIGN).lef $(PAIRS_BUILD)/handoff/$(DESIGN).lef \
	  && echo "PASS LEF check: release 1.4's abstract is release 1.3's, $$(sha256sum < $(BUILD)/handoff/$(DESIGN).lef | cut -c1-12)" \
	  || { echo "FAIL LEF check: release 1.4's abstract differs from release 1.3's"; exit 1; }

endif
