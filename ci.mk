# checks on every landing: locked limits, design, bench and mutants, and the
# proofs of the surviving mutants; the flow through global placement with its
# own checks; equivalence of that netlist; early sign-off of the placed layout;
# floorplan and scan rules; documents; the proofs of the clear of PEAK_FULLNESS
# and of the rules that the mutant proofs assume; the clock gates against their
# model; the proof of IRQ_STATUS bit 3 (pairs_dropped); the clock edge test

CI_DIR := $(BUILD)/ci
CI_CORES ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
GPL_CHECK_DIR := $(CI_DIR)/gpl

.PHONY: ci ci-function gpl-check ci-equivalence ci-early ci-floorplan ci-docs
ci: ci-docs ci-function mutant-proofs gpl-check ci-equivalence ci-early ci-floorplan peak-clear-proof rule-proofs gate-activity \
    pairs-dropped-proof edge-test
	@echo "ci: every check passed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function -j $(CI_CORES)

# unconstrained endpoints, illegal macros and unconnected supplies stop the flow here;
# a constraint that matches nothing already stops synthesis
gpl-check: $(PLACE_DIR)/global.odb
	@rm -rf $(GPL_CHECK_DIR) && mkdir -p $(GPL_CHECK_DIR)
	GPL_ODB=$(PLACE_DIR)/global.odb CHECK_SDC=$(FLOW_SDC) CHECK_DIR=$(GPL_CHECK_DIR) SPARE_PREFIX='$(SPARE_PREFIX)' \
	  CHECK_LIBS='$(call corner_libs,SS)' $(TIMER) flow/gpl_checks.tcl > $(GPL_CHECK_DIR)/checks.log 2>&1; \
	  status=$$?; grep -h "^FAIL\|checks passed\|macros checked\|spare cell pins" $(GPL_CHECK_DIR)/checks.log; \
	  test $$status -eq 0 || { tail -20 $(GPL_CHECK_DIR)/checks.log; exit 1; }

ci-equivalence: gpl-check
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(GPL_CHECK_DIR)/global.v

ci-early: gpl-check
	signoff run $(SIGNOFF_CONFIG) --early $(GPL_CHECK_DIR)/global.def --out $(CI_DIR)/early -j $(CI_CORES)

ci-floorplan: gpl-check
	$(PYTHON) scripts/check_floorplan --def $(GPL_CHECK_DIR)/global.def \
	  --outline $(FLOORPLAN_DIR)/outline.json --config flow/config.mk \
	  $(foreach lef,$(filter %/fakeram_256x64.lef %/fakeram7_64x28.lef,$(LEFS)),--lef $(lef)) \
	  --chains $(PLACE_DIR)/scan_chains.txt --pin-order flow/pin_order.txt

ci-docs:
	$(PYTHON) scripts/check_docs doc/*.rst tb/README.rst model/README.rst tests/netlist/README.rst tests/faults/README.rst \
	  tests/mutants/README.rst tests/rules/README.rst tests/edges/README.rst
	$(PYTHON) scripts/check_clock_docs
	@mkdir -p $(CI_DIR) && sed 's/pulses at up to [0-9.]* GHz/pulses at up to 1.0 GHz/' doc/integration.rst > $(CI_DIR)/integration_slow.rst
	@! $(PYTHON) scripts/check_clock_docs --integration $(CI_DIR)/integration_slow.rst > $(CI_DIR)/clock_docs_slow.txt \
	  && grep -q "^FAIL clock docs" $(CI_DIR)/clock_docs_slow.txt \
	  && echo "clock docs with capture at 1.0 GHz: $$(grep -c '^FAIL' $(CI_DIR)/clock_docs_slow.txt) fault" \
	  || { echo "FAIL clock docs: a capture rate of 1.0 GHz passed"; exit 1; }

# early static drop on a placed layout with the workload's power estimate
DROP_ODB ?= $(BUILD)/cts/cts.odb
DROP_DIR := $(BUILD)/reports/early_drop
DROP_SCALE ?= 1.25
DROP_CELL_MW ?= 24
DROP_LIMIT_PCT ?= 3.0

.PHONY: early-drop
early-drop: $(DROP_ODB)
	@rm -rf $(DROP_DIR) && mkdir -p $(DROP_DIR)
	DROP_ODB=$(DROP_ODB) DROP_LIBS='$(call corner_libs,TT)' DROP_SDC=$(FLOW_SDC) LAYER_RC=flow/layer_rc.tcl \
	  PLATFORM_DIR=$(PLATFORM_DIR) DROP_SCALE=$(DROP_SCALE) CELL_MW=$(DROP_CELL_MW) SUPPLY_V=0.7 \
	  DROP_DIR=$(DROP_DIR) BUMPS_CSV=$(FLOORPLAN_DIR)/bumps.csv SOURCE_UM=2 DROP_LIMIT_PCT=$(DROP_LIMIT_PCT) \
	  $(TIMER) scripts/early_drop.tcl > $(DROP_DIR)/drop.log 2>&1; status=$$?; \
	  grep -h "^activity\|^drop\|^worst" $(DROP_DIR)/drop.log; exit $$status
