# proofs of the rules on the inputs of rate_control and line_store that the
# mutant proofs assume, on the units that drive those inputs

RULE_DIR ?= $(or $(BUILD),build/slice_encoder)/rules
RULE_WALL_S ?= 1200
SBY ?= sby

RULE_RTL ?= $(or $(RTL),rtl/slice_encoder_pkg.sv $(filter-out rtl/slice_encoder_pkg.sv,$(sort $(wildcard rtl/*.sv))))
RULE_SOURCES = $(RULE_RTL) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x2_ASAP7_75t_R.sv \
  tb/models/BUFx2_ASAP7_75t_R.sv tests/rules/macro_stubs.sv tests/rules/rule_check.sv

# units whose outputs are left free
RULE_CUT := clock_reset reg_block tap_controller rate_control packer rate_buffer link_output

# proofs of the RTL
flat_spacing_RULE := FLAT_SPACING
sizes_delay_RULE := SIZES_DELAY=9
slice_start_RULE := SLICE_START
bist_idle_RULE := BIST_IDLE
store_busy_RULE := STORE_BUSY

# variants that break a rule, each of which must fail
flat_spacing_unreset_RULE := FLAT_SPACING
flat_spacing_unreset_PATCH := tests/rules/flatness_reset.patch
sizes_delay_unreset_RULE := SIZES_DELAY=9
sizes_delay_unreset_PATCH := tests/rules/transform_reset.patch
slice_start_early_RULE := SLICE_START
slice_start_early_PATCH := tests/rules/early_blocks.patch
bist_idle_unreset_RULE := BIST_IDLE
bist_idle_unreset_PATCH := tests/rules/block_active_reset.patch
store_busy_early_RULE := STORE_BUSY
store_busy_early_PATCH := tests/rules/store_idle.patch

# Blocks reach the rate control only after a whole slice line, too deep for a
# counterexample, so blocks are issued from reset to show that the sizes are
# timed on real blocks: the delay of 9 passes and 8 fails.
sizes_delay_early_RULE := SIZES_DELAY=9
sizes_delay_early_PATCH := tests/rules/early_blocks.patch
sizes_short_early_RULE := SIZES_DELAY=8
sizes_short_early_PATCH := tests/rules/early_blocks.patch

RULE_PASS := flat_spacing sizes_delay slice_start bist_idle store_busy sizes_delay_early
RULE_FAIL := flat_spacing_unreset sizes_delay_unreset slice_start_early bist_idle_unreset store_busy_early sizes_short_early

.PHONY: rule-proofs $(addprefix rule-proof-,$(RULE_PASS) $(RULE_FAIL))
rule-proofs: $(addprefix rule-proof-,$(RULE_PASS) $(RULE_FAIL))
	@echo "rule proofs: every rule proved, every variant refuted"

# each job reads its own copy of the sources, patched for a variant;
# a timeout or an undecided proof fails either way
$(addprefix rule-proof-,$(RULE_PASS) $(RULE_FAIL)): rule-proof-%:
	rm -rf $(RULE_DIR)/$*
	@mkdir -p $(RULE_DIR)/$*
	@cp --parents $(RULE_SOURCES) $(RULE_DIR)/$*/
	@if [ -n "$($*_PATCH)" ]; then \
	  patch -s -d $(RULE_DIR)/$* -p1 < "$($*_PATCH)" || exit 1; \
	  ! diff -rq rtl $(RULE_DIR)/$*/rtl > /dev/null || { echo "$($*_PATCH) changes nothing"; exit 1; }; \
	fi
	@sed -e 's|@RULE@|$($*_RULE)|' -e 's|@CUT@|$(addprefix --blackboxed-module ,$(RULE_CUT))|' \
	  -e 's|@SOURCES@|$(addprefix $(abspath $(RULE_DIR)/$*)/,$(RULE_SOURCES))|' tests/rules/rule.sby > $(RULE_DIR)/$*/rule.sby
	@cd $(RULE_DIR)/$* && start=$$(date +%s); \
	  timeout $(RULE_WALL_S) $(SBY) -f rule.sby > sby.log 2>&1; status=$$?; \
	  grep -h "summary: engine\|Assert failed\|DONE" sby.log; \
	  echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ "$(filter $*,$(RULE_FAIL))" ]; then \
	    grep -q "DONE (FAIL, rc=2)" sby.log && grep -q "Assert failed in rule_check" sby.log \
	      || { echo "$*: the variant was not refuted"; exit 1; }; \
	  else \
	    test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" sby.log || { echo "$*: not proved"; exit 1; }; \
	  fi
