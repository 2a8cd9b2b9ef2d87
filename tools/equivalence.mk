# equivalence of a layout netlist with the RTL by eqcheck, scan held off

EQ_TOOL ?= eqcheck
EQ_REF_TOOL ?= gatesyn
EQ_NETLIST ?= $(BUILD)/route/final.v
EQ_DIR ?= $(BUILD)/eqcheck/$(basename $(notdir $(EQ_NETLIST)))
EQ_CLOCKS ?= clk tap_tck
EQ_CONSTANTS ?= scan_en=0
EQ_REMOVED_PORTS ?= scan_out
EQ_THREADS ?= 4

# synthesis writes its stages, which guide eqcheck's search for the register
# relation (hints: nothing in them is believed). Without them the search finds
# no relation on a netlist with scan, whose ready and valid outputs depend on
# the reset synchronizers' release stages.
EQ_HINTS ?= $(SYNTH_DIR)/stages

# the whole run is stopped at EQ_WALL_S and fails as a time-out; a healthy run
# of the routed netlist takes under two minutes, even beside another check
EQ_WALL_S ?= 1800

# the checker's own budget_wall_s stays at its default, above the wall limit,
# because the checker admits its search for the register relation only where
# that search fits a share of this budget: at 1800 s (already at 900 s on an
# idle machine) a slowed run left the search out and ended with no relation found
EQ_BUDGET_S ?= 7200

# every threshold voltage that repair may leave in the netlist, and the macros
EQ_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
             INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
             SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group))) \
           $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib

.PHONY: equivalence
equivalence:
	@test -f $(EQ_NETLIST) || { echo "eqcheck: no netlist $(EQ_NETLIST)"; exit 1; }
	@test -f $(EQ_HINTS)/hints.lec || { echo "eqcheck: no synthesis stages in $(EQ_HINTS)"; exit 1; }
	rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/st
	$(EQ_REF_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --findings $(EQ_DIR)/in/findings.txt \
	  -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 || { tail -5 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck.py --netlist $(EQ_NETLIST) --top $(DESIGN) --template tools/eqcheck.yaml \
	  --out $(EQ_DIR) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --clock ,$(EQ_CLOCKS)) $(addprefix --constant ,$(EQ_CONSTANTS)) \
	  --wall $(EQ_BUDGET_S) --threads $(EQ_THREADS)
	@# the checker refuses a path through a link, and build/ is one
	@cd "$$(realpath $(EQ_DIR))" && start=$$(date +%s); \
	  timeout --kill-after=30 $(EQ_WALL_S) $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict\|Found difference\|suspect" run.log | cut -c1-400; \
	  $(PYTHON) $(abspath tools/eqcheck_verdict.py) --report report.json --status $$status \
	    --seconds $$(( $$(date +%s) - start )) --wall $(EQ_WALL_S) --netlist $(EQ_NETLIST)
