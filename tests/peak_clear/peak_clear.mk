# Proof that a clear at an edge leaves 0 in peak_fullness, whatever update the
# loop has for that edge. The testbench can't see this at the ports, where such a
# block is free, so the proof stands for it and must fail on the variant in which
# the update wins.
PEAK_PROOF_DIR := $(BUILD)/proofs/peak_clear
PEAK_PROOF_FILES := rtl/slice_encoder_pkg.sv rtl/rate_control.sv rtl/clock_gate.sv tests/mutants/gate_model.sv \
  tests/mutants/gated_flops.v tests/peak_clear/table_free.sv tests/peak_clear/peak_clear_check.sv \
  tests/peak_clear/peak_clear.sby

.PHONY: peak-clear-proof
peak-clear-proof:
	@rm -rf $(PEAK_PROOF_DIR) && mkdir -p $(PEAK_PROOF_DIR)/good $(PEAK_PROOF_DIR)/update_wins/rtl
	@cp $(PEAK_PROOF_FILES) $(PEAK_PROOF_DIR)/good/
	@cd $(PEAK_PROOF_DIR)/good && timeout $(MUTANT_WALL_S) $(SBY) -f peak_clear.sby > sby.log 2>&1; status=$$?; \
	  grep -h "summary: successful\|DONE" sby.log; \
	  test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" sby.log || { echo "FAIL peak_clear proof"; exit 1; }
	@cp $(PEAK_PROOF_FILES) $(PEAK_PROOF_DIR)/update_wins/ && cp rtl/rate_control.sv $(PEAK_PROOF_DIR)/update_wins/rtl/
	@cd $(PEAK_PROOF_DIR)/update_wins && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/tests/peak_clear/update_wins.patch \
	  && mv rtl/rate_control.sv rate_control.sv \
	  && { timeout $(MUTANT_WALL_S) $(SBY) -f peak_clear.sby > sby.log 2>&1; true; } \
	  && grep -q "DONE (FAIL" sby.log && grep -q "Assert failed in peak_clear_check" sby.log \
	  || { echo "FAIL peak_clear proof: the variant in which the update wins was not refuted"; exit 1; }
	@echo "peak_clear proof: the clear wins at every edge; refuted on the variant in which the update wins"
