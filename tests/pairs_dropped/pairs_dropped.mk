# proof of IRQ_STATUS bit 3 (pairs_dropped) and IRQ_ENABLE bit 3 on the
# register block, and its refutation on two variants of that block

PAIRS_PROOF_DIR := $(BUILD)/proofs/pairs_dropped
PAIRS_PROOF_RTL ?= rtl/reg_block.sv
PAIRS_PROOF_FILES := tests/pairs_dropped/pairs_dropped_check.sv tests/pairs_dropped/pairs_dropped.sby rtl/synchronizer.sv

# one run in a folder of its own, patched for a variant
# a variant must fail its named assertion in the base case, because a failed
# induction step alone can start from a state that reset never reaches
define pairs_proof
	@mkdir -p $(PAIRS_PROOF_DIR)/$(1) && cp $(PAIRS_PROOF_FILES) $(PAIRS_PROOF_RTL) $(PAIRS_PROOF_DIR)/$(1)/
	@if [ -n "$(2)" ]; then \
	  patch -s --no-backup-if-mismatch $(PAIRS_PROOF_DIR)/$(1)/reg_block.sv < tests/pairs_dropped/$(1).patch \
	    || { echo "FAIL pairs_dropped $(1): the patch does not apply"; exit 1; }; \
	fi
	@cd $(PAIRS_PROOF_DIR)/$(1) && start=$$(date +%s); \
	  timeout $(MUTANT_WALL_S) $(SBY) -f pairs_dropped.sby > sby.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  result=$$(grep -o "DONE (.*)" sby.log | tail -n 1); \
	  if [ -z "$(2)" ]; then \
	    test $$status -eq 0 && test "$$result" = "DONE (PASS, rc=0)" \
	      && echo "pairs_dropped $(1): proved in $$seconds s" \
	      || { echo "FAIL pairs_dropped $(1): not proved (exit $$status $${result:-without a result}) in $$seconds s"; exit 1; }; \
	  else \
	    test "$$result" = "DONE (FAIL, rc=2)" && grep -q "basecase: .*Assert failed in pairs_dropped_check: $(2)$$" sby.log \
	      && echo "pairs_dropped $(1): refuted at $(2) in $$seconds s" \
	      || { echo "FAIL pairs_dropped $(1): not refuted at $(2) (exit $$status $${result:-without a result}) in $$seconds s"; exit 1; }; \
	  fi
endef

.PHONY: pairs-dropped-proof
pairs-dropped-proof: $(PAIRS_PROOF_RTL)
	@rm -rf $(PAIRS_PROOF_DIR)
	$(call pairs_proof,good,)
	$(call pairs_proof,clear_wins,set_wins)
	$(call pairs_proof,enable_unstrobed,enable_only_on_write)
