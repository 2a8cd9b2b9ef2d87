DESIGN := slice_encoder
BUILD_ROOT ?= build
BUILD := $(BUILD_ROOT)/$(DESIGN)
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PYTHON ?= python3
VIEWER ?= openroad

include tools/tools.mk

UNITS := pixel_input line_store block_former flatness transform sizer rate_control \
         packer rate_buffer link_output reg_block clock_reset tap_controller mbist
RTL ?= rtl/slice_encoder_pkg.sv $(filter-out rtl/slice_encoder_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/func.sdc
TEST_SDC ?= constraints/capture.sdc
SDC_HELPER_DIR ?= /opt/signoff

# the build is the 0.9 ns speed grade of release 1.5, signed off on its own
# configuration (specification, section Release 1.5)
SIGNOFF_NAME := $(DESIGN)_0p9
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_REPORT := $(BUILD_ROOT)/signoff/$(SIGNOFF_NAME)/report.json

# cells barred from synthesis and repair: the platform's list, the flop without
# a scan twin, scan flops (the swap places them), clock gates (the RTL places
# them) and all RVT cells; the platform overwrites this list, so it is passed
# on the flow's command line
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# synthesis at the slow corner on the LVT cells (RVT only for the cells the RTL
# places); placement repair may move late paths to SLVT
SYNTH_LIBS := $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
                INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))) \
              $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
        $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
SYNTH_LEFS := $(filter-out %_SL_1x_220121a.lef,$(LEFS))

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
PICTURE ?= runs/placement.png
ROUTED_PICTURE ?= runs/layout.png
SPARE_PREFIX := $(shell sed -n 's/^export SPARE_PREFIX = //p' flow/config.mk)

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_DIR=$(CURDIR)/flow STAGE_DIR=$(abspath $(BUILD)) \
  SYNTH_NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) TEST_SDC=$(abspath $(TEST_SDC)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(FLOW_TOOL_VARS)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan gpl place cts grt route eco final gds picture picture-routed check-floorplan \
        clock-report slvt-share signoff clean FORCE
all: place

# a stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so stages follow content rather than dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; echo "$(@D): inputs changed"; fi
endef

define timed
	@start=$$(date +%s); $(1); status=$$?; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(3)/elapsed.txt; exit $$status
endef

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(FLOW_SDC) $(SYNTH_SCRIPT),$(DONT_USE_CELLS) $(SYNTH_LIBS) $(SYNTH_EFFORT) $(TOOL_VERSIONS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -f $(FLOW_SDC) || { echo "missing constraints $(FLOW_SDC)"; exit 1; }
	$(call timed,$(call run_synthesis,$(SYNTH_DIR)),synthesis,$(SYNTH_DIR))
	@$(call synthesis_summary,$(SYNTH_DIR))
	@$(call synthesis_constraints_check,$(SYNTH_DIR))
	@$(PYTHON) scripts/cell_counts.py $(NETLIST) | tee $(SYNTH_DIR)/cells_by_unit.txt

# floorplan: outline, macros, taps, scan swap, power grid
floorplan: $(FLOORPLAN_DIR)/floorplan.odb

FLOORPLAN_HOOKS := flow/config.mk flow/layer_rc.tcl flow/outline.tcl flow/macros.tcl \
                   flow/scan_swap.tcl flow/sdc_exceptions.tcl flow/pdn.tcl flow/bumps.tcl flow/spares.tcl flow/post_pdn.tcl

$(FLOORPLAN_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOW_SDC) $(FLOORPLAN_HOOKS),$(DONT_USE_CELLS) $(TOOL_VERSIONS))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha256
	rm -rf $(FLOW_WORK)
	$(call timed,$(FLOW_MAKE) do-yosys do-1_synth do-floorplan,floorplan,$(FLOORPLAN_DIR))
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# placement: global placement with pins, repair, detailed placement
gpl: $(PLACE_DIR)/global.odb
place: $(PLACE_DIR)/placed.odb

$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/inputs.sha256 FORCE
	$(call stamp,$(FLOORPLAN_DIR)/inputs.sha256 flow/pins.tcl flow/pin_order.txt flow/scan_stitch.tcl,$(TOOL_VERSIONS))

$(PLACE_DIR)/global.odb: $(PLACE_DIR)/inputs.sha256 $(FLOORPLAN_DIR)/floorplan.odb
	$(call timed,$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,global placement,$(PLACE_DIR))
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $@

$(PLACE_DIR)/detail.sha256: $(PLACE_DIR)/inputs.sha256 FORCE
	$(call stamp,$(PLACE_DIR)/inputs.sha256 flow/post_place.tcl,)

$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/detail.sha256 $(PLACE_DIR)/global.odb
	$(call timed,$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,detailed placement,$(PLACE_DIR))
	cp $(FLOW_RESULTS)/3_5_place_dp.odb $@

# clock tree: the divider at the root, macro gates on the register tree, then
# the port budgets from the tree and timing repair at both corners
cts: $(CTS_DIR)/cts.odb

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/detail.sha256 FORCE
	$(call stamp,$(PLACE_DIR)/detail.sha256 flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/scan_reorder.tcl flow/timing_summary.tcl \
	  flow/sdc_exceptions.tcl $(TEST_SDC),)

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256 $(PLACE_DIR)/placed.odb
	$(call timed,$(FLOW_MAKE) do-4_1_cts do-4_cts,clock tree,$(CTS_DIR))
	cp $(FLOW_RESULTS)/4_cts.odb $@

# global routing with repair, then detailed routing and filler cells
grt: $(ROUTE_DIR)/global.odb
route: $(ROUTE_DIR)/routed.odb

$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/inputs.sha256 FORCE
	$(call stamp,$(CTS_DIR)/inputs.sha256 flow/pre_route.tcl flow/post_route.tcl flow/post_final.tcl \
	  flow/unloaded_cells.tcl $(TEST_SDC),$(GRT_HOLD_REPAIR_ARGS))

$(ROUTE_DIR)/global.odb: $(ROUTE_DIR)/inputs.sha256 $(CTS_DIR)/cts.odb
	$(call timed,$(FLOW_MAKE) do-5_1_grt,global route,$(ROUTE_DIR))
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

$(ROUTE_DIR)/routed.odb: $(ROUTE_DIR)/global.odb
	$(call timed,$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,detailed route,$(ROUTE_DIR))
	cp $(FLOW_RESULTS)/5_route.odb $@

# ECO on the routed database: a session for each mode in turn times it on
# extracted wires at both corners and repairs only what misses the margins, so
# a layout that meets them passes through unchanged (flow/eco.tcl)
ECO_DIR := $(BUILD)/eco
ECO_MODES ?= func capture shift bist
# capture-mode paths across the core are repaired before routing on
# estimated wires only, and reach 15 ps here on extracted wires (33 ps at
# sign-off) against 31 ps in func; a 25 ps setup margin buys them back by
# resizing a few cells. Hold takes the flow's own 8 ps margin again on
# extracted wires: the global-route stage pads only the ends under it on its
# estimates, and a few crossings into clk_reg lose up to 20 ps once extracted.
# On the sign-off's parasitics the ECO's worst hold still read up to 0.6 ps
# above sign-off's (a clk to clk_reg path at FF with spare islands), so the
# ECO pads 1 ps past the margin that sign-off must meet.
ECO_SETUP_MARGIN ?= 25
ECO_HOLD_MARGIN ?= 9
ECO_THREADS ?= $(NUM_CORES)
# parasitics are extracted by openroad, the extractor of the sign-off timing
ECO_EXTRACTOR ?= openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_FILL_CELLS := $(foreach vt,L SL R,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_ENV = $(TIMING_ENV) SLOW_LIBS='$(call corner_libs,SS)' TYPICAL_LIBS='$(call corner_libs,TT)' FAST_LIBS='$(call corner_libs,FF)' \
  ECO_DIR=$(ECO_DIR) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_REPAIR_ARGS='$(ECO_HOLD_REPAIR_ARGS)' \
  ECO_THREADS=$(ECO_THREADS) EXTRACTOR='$(ECO_EXTRACTOR)' \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 ROUTING_LAYER_ADJUSTMENT=0.25 \
  FILL_CELLS='$(ECO_FILL_CELLS)' DONT_USE_CELLS='$(DONT_USE_CELLS)'

$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/inputs.sha256 FORCE
	$(call stamp,$(ROUTE_DIR)/inputs.sha256 flow/eco.tcl flow/extract.tcl flow/sdc_exceptions.tcl $(foreach mode,$(ECO_MODES),constraints/$(mode).sdc),$(ECO_MODES) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_REPAIR_ARGS) $(ECO_THREADS))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha256 $(ROUTE_DIR)/routed.odb
	@rm -f $(ECO_DIR)/*.txt $(ECO_DIR)/*.odb $(ECO_DIR)/*.spef $(ECO_DIR)/*.def $(ECO_DIR)/*.rpt $(ECO_DIR)/*.log
	@start=$$(date +%s); input=$(ROUTE_DIR)/routed.odb; \
	for mode in $(ECO_MODES); do \
	  $(ECO_ENV) ECO_MODE=$$mode MODE_SDC=constraints/$$mode.sdc ECO_IN=$$input ECO_OUT=$(ECO_DIR)/$$mode.odb \
	    $(TIMER) flow/eco.tcl > $(ECO_DIR)/$$mode.log 2>&1 || { tail -20 $(ECO_DIR)/$$mode.log; exit 1; }; \
	  grep -h "^$$mode " $(ECO_DIR)/$$mode.txt; input=$(ECO_DIR)/$$mode.odb; \
	done; cp $$input $@; echo "eco: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/elapsed.txt

eco: $(ECO_DIR)/eco.odb

# final database, DEF and netlist (written ahead of extraction), then the GDS
final: $(ROUTE_DIR)/final.def
gds: $(ROUTE_DIR)/final.gds

$(ROUTE_DIR)/final.def: $(ECO_DIR)/eco.odb
	cp $< $(FLOW_RESULTS)/5_route.odb
	$(call timed,$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,final report,$(ROUTE_DIR))
	cp $(FLOW_RESULTS)/6_final.v $(ROUTE_DIR)/final.v
	cp $(FLOW_RESULTS)/6_final.def $@

$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/final.def
	$(call timed,$(FLOW_MAKE) do-gds,gds,$(ROUTE_DIR))
	cp $(FLOW_RESULTS)/6_final.gds $@

# picture of the placed design
picture: $(PICTURE)

$(PICTURE): $(PLACE_DIR)/placed.odb scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEFS='$(LEFS)' DEF=$(PLACE_DIR)/placed.def PNG=$@ \
	  $(VIEWER) -gui -exit -no_splash scripts/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

picture-routed: $(ROUTED_PICTURE)

# the routed block with its cells coloured by unit, for the README
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(ROUTED_PICTURE): $(ROUTE_DIR)/final.def scripts/unit_picture.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/unit_picture.py --def $< $(foreach lef,$(LEFS),--lef $(lef)) --png $@ \
	  --spare-prefix '$(SPARE_PREFIX)' > $(ROUTE_DIR)/picture.log

# the chains are reordered after the tree is built, so a placed layout is
# checked against the stitched order and a later one against the new order;
# --no-chains leaves the chain rule out
CHAIN_FILE ?= $(if $(filter $(PLACE_DIR)/%,$(FLOORPLAN_CHECK_DEF)),$(PLACE_DIR),$(CTS_DIR))/scan_chains.txt
CHAIN_CHECK ?= --chains $(CHAIN_FILE)

FLOORPLAN_CHECK_DEF ?= $(PLACE_DIR)/placed.def

check-floorplan: $(PLACE_DIR)/placed.odb
	$(PYTHON) scripts/check_floorplan --def $(FLOORPLAN_CHECK_DEF) \
	  --outline $(FLOORPLAN_DIR)/outline.json --config flow/config.mk \
	  $(foreach lef,$(filter %/fakeram_256x64.lef %/fakeram7_64x28.lef,$(LEFS)),--lef $(lef)) $(CHAIN_CHECK) \
	  --pin-order flow/pin_order.txt $(if $(SPARE_USED),--spares-used $(SPARE_USED))

# insertion and skew of each clock at each corner, on the latest layout
corner_libs = $(foreach vt,LVT SLVT RVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
                INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
                SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))) \
              $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib
TIMING_ENV = LEFS='$(LEFS)' SDC=$(FLOW_SDC) LAYER_RC=flow/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

CLOCK_REPORT_DEF ?= $(ROUTE_DIR)/final.def
CLOCK_REPORT_ROUTED ?= 1
CLOCK_REPORT_LIMITS ?= clk:350:80 clk_reg:420:80
CLOCK_REPORT_ROOTS ?= u_clock_reset.divider_q*
CLOCK_REPORT := $(BUILD)/reports/clock_report.txt

# how far an RTL clock gate's branch may land from its aim, in ps, derived in
# the specification (section Release 1.2, Clock gate landing); TT is
# judged against the wider of the two
CLOCK_GATE_TOLERANCE ?= SS:20.5 FF:15.1
# and how far behind the mean of a gate's registers its latest one may be, in
# ps: the tree builder's skew target (-max_skew in the flow's CTS_ARGS)
CLOCK_GATE_SPREAD ?= 40
CLOCK_GATE_JUDGED ?= *

# a setting of the flow as its make reads it, continued lines joined and $$ taken as $
flow_setting = $(subst $$$$,$$,$(shell sed -e ':a' -e '/\\$$/N; s/\\\n//; ta' flow/config.mk | sed -n 's/^export $(1) = //p'))
CLOCK_GATE_ENV = FLOW_DIR=flow CLOCK_GATE_TOLERANCE='$(CLOCK_GATE_TOLERANCE)' CLOCK_GATE_JUDGED='$(CLOCK_GATE_JUDGED)' \
  CLOCK_GATE_SPREAD='$(CLOCK_GATE_SPREAD)' \
  CLOCK_GATE_MASTERS='$(call flow_setting,CLOCK_GATE_MASTERS)' MACRO_CLOCK_GATES='$(call flow_setting,MACRO_CLOCK_GATES)' \
  CLOCK_DIVIDER_INSTANCE='$(call flow_setting,CLOCK_DIVIDER_INSTANCE)' CLOCK_REG_GATE='$(call flow_setting,CLOCK_REG_GATE)' \
  CLOCK_GATE_AIMS='$(call flow_setting,CLOCK_GATE_AIMS)'

# the latest register of clk_reg at SS is named above this level (ps), which warns and never fails
CLOCK_REPORT_WATCH ?= clk_reg:410

clock-report: $(CLOCK_REPORT_DEF)
	@mkdir -p $(dir $(CLOCK_REPORT)) && rm -f $(CLOCK_REPORT)
	@status=0; $(foreach corner,SS TT FF,$(TIMING_ENV) $(CLOCK_GATE_ENV) CORNER=$(corner) LIBS='$(call corner_libs,$(corner))' \
	  DEF=$< ROUTED=$(CLOCK_REPORT_ROUTED) REPORT=$(CLOCK_REPORT) CLOCK_LIMITS='$(CLOCK_REPORT_LIMITS)' CLOCK_ROOTS='$(CLOCK_REPORT_ROOTS)' \
	  CLOCK_WATCH='$(CLOCK_REPORT_WATCH)' $(TIMER) scripts/clock_report.tcl > $(BUILD)/reports/clock_report_$(corner).log 2>&1 || status=1;) \
	cat $(CLOCK_REPORT); exit $$status

SLVT_LIMIT_PCT ?= 35

slvt-share: $(ROUTE_DIR)/final.def
	$(PYTHON) scripts/slvt_share --def $< --limit $(SLVT_LIMIT_PCT) --spare-prefix '$(SPARE_PREFIX)'

# from a clean build to GDS, the project's own checks and the hand-off views
# with their read-back, then the sign-off run; the sign-off command stands on a
# line of its own, so that make -n only prints it, and the delivered GDS is then
# compared with the one that the run judged
signoff:
	$(MAKE) gds
	@mkdir -p $(BUILD)/reports; \
	$(MAKE) -k check-floorplan clock-report rate-loop-census slvt-share spare-check netsim equivalence mutant-proofs rule-proofs peak-clear-proof \
	  pairs-dropped-proof edge-test hold-census picture-routed handoff lef-check edge-timing FLOORPLAN_CHECK_DEF=$(ROUTE_DIR)/final.def; \
	echo $$? > $(BUILD)/reports/checks.status
	@$(MAKE) --no-print-directory prune; echo $$? > $(BUILD)/reports/size.status
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); echo $$? > $(BUILD)/reports/signoff.status
	@$(MAKE) -k handoff-signed; echo $$? > $(BUILD)/reports/signed.status
	@statuses="$(addprefix $(BUILD)/reports/,checks.status size.status signoff.status signed.status)"; \
	for file in $$statuses; do echo "$$file: $$(cat $$file)"; done; \
	exit $$(cat $$statuses | grep -cv '^0$$')

clean:
	rm -rf $(BUILD)

# The sign-off copies the project for each planted fault, and past 3 GB it
# leaves out built files over 1 MB that no fault names, which failed a fault's
# reference run once. The flow's own copies of every stage, the ECO's databases
# of each mode and the extracted wires of the own checks are therefore removed
# once the checks and the hand-off are built; every make target stays, with the
# final database for a later metal change. The size is written down for the
# run record, and the step fails at 3 GB or more.
PROJECT_SIZE_LIMIT_MB ?= 3072
PROJECT_SIZE := $(BUILD)/reports/project_size.txt

.PHONY: prune
prune:
	@find $(FLOW_RESULTS) -maxdepth 1 -type f ! -name 6_final.odb ! -name '*.sdc' ! -name clock_period.txt -delete 2>/dev/null || true
	@rm -f $(addprefix $(ECO_DIR)/,$(addsuffix .odb,$(ECO_MODES))) $(ECO_DIR)/*.spef
	@find $(BUILD)/reports -name '*.spef' -delete 2>/dev/null || true
	@mkdir -p $(dir $(PROJECT_SIZE))
	@size=$$(du -smL --exclude=./$(BUILD_ROOT)/signoff/$(SIGNOFF_NAME) . | cut -f1); \
	  echo "project size at sign-off $$size MB with the build and without the sign-off's own folder (limit $(PROJECT_SIZE_LIMIT_MB) MB)" | tee $(PROJECT_SIZE); \
	  test $$size -lt $(PROJECT_SIZE_LIMIT_MB) || { echo "FAIL project size $$size MB"; exit 1; }

# own netlist simulations and the equivalence proof
include tools/simulate.mk tools/equivalence.mk tests/netlist/netlist.mk

# checks on every landing
include ci.mk

# reference model checks
include model/model.mk

# hand-off views
include handoff.mk

# hold buffers by cause, and each hold check taken apart into skew and data path
include scripts/hold_census.mk scripts/hold_trace.mk

# setup endpoints under the release bar by unit and register group, at
# placement and global route
include scripts/setup_census.mk
include scripts/register_census.mk

# clock gate branches against the ungated registers, and cells that drive nothing
include scripts/clock_gates.mk scripts/unloaded_cells.mk

# spare cells as the floorplan placed them
include scripts/spare_check.mk

# proofs that the surviving mutants change no output
include tests/mutants/mutants.mk

# proof of the clear of PEAK_FULLNESS against an update at the same edge
include tests/peak_clear/peak_clear.mk

# proofs of the rules that the mutant proofs assume on their inputs
include tests/rules/rules.mk

# power and standard-cell area by class and by unit
include scripts/power_breakdown.mk

# clock gates against their model under the bench
include tests/gate_activity/gate_activity.mk

# the proof of IRQ_STATUS bit 3 (pairs_dropped), release 1.4's function
include tests/pairs_dropped/pairs_dropped.mk

# the clk to clk_reg edges of a dropped pair and of a PEAK_FULLNESS read
include tests/edges/edges.mk
