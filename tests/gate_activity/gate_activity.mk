# every clock gate of the RTL against its model under bench runs, and two
# changed copies of the RTL on which the check must fail: mutant 20 (the data
# path gate's test enable inverted) and a data path gate that closes while the
# line store's block stages still load

GATE_DIR ?= $(BUILD)/gate_activity
GATE_TESTS ?= workload slices stalls resets
GATE_COUNT ?= 33
GATE_MUTANT ?= tests/mutants/datapath_gate.patch
GATE_CLOSED ?= tests/gate_activity/datapath_closed.patch
GATE_BENCH = $(sort $(wildcard tb/models/*.sv)) $(1) tb/slice_encoder_ref_pkg.sv tb/slice_encoder_tb.sv \
  tests/gate_activity/clock_gate_check.sv

# $(1) name of the copy, $(2) patch; the copy's workload run goes to $(GATE_DIR)/$(1).txt
gate_copy = cp -r rtl $(GATE_DIR)/$(1)/rtl && patch -s -d $(GATE_DIR)/$(1) -p1 < $(2) \
  && ! diff -q rtl $(GATE_DIR)/$(1)/rtl > /dev/null || { echo "gate-activity: $(2) changes nothing"; exit 1; }; \
  printf '%s\n' $(call GATE_BENCH,$(addprefix $(GATE_DIR)/$(1)/,$(RTL))) > $(GATE_DIR)/$(1).f; \
  $(SIMULATE) $(GATE_DIR)/$(1).f $(DESIGN)_tb +test=workload +period_ns=1 > $(GATE_DIR)/$(1).log 2>&1; \
  $(PYTHON) tests/gate_activity/gate_summary $(GATE_DIR)/$(1).log --gates $(GATE_COUNT) --status $$? > $(GATE_DIR)/$(1).txt

.PHONY: gate-activity
gate-activity:
	@rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)/mutant $(GATE_DIR)/closed
	@printf '%s\n' $(call GATE_BENCH,$(RTL)) > $(GATE_DIR)/rtl.f
	@for test in $(GATE_TESTS); do \
	  $(SIMULATE) $(GATE_DIR)/rtl.f $(DESIGN)_tb +test=$$test +period_ns=1 > $(GATE_DIR)/rtl_$$test.log 2>&1; \
	  $(PYTHON) tests/gate_activity/gate_summary $(GATE_DIR)/rtl_$$test.log --gates $(GATE_COUNT) --status $$? \
	    > $(GATE_DIR)/rtl_$$test.txt; status=$$?; \
	  test $$test = workload && cat $(GATE_DIR)/rtl_$$test.txt; \
	  echo "$$test: $$(tail -1 $(GATE_DIR)/rtl_$$test.txt)"; \
	  test $$status -eq 0 || { grep ^FAIL $(GATE_DIR)/rtl_$$test.txt; exit 1; }; \
	done
	@$(call gate_copy,mutant,$(GATE_MUTANT)); \
	  if test $$? -ne 0 && grep -q "^FAIL gate check: .*u_datapath_gate differs from its model" $(GATE_DIR)/mutant.txt; then \
	    echo "with $(GATE_MUTANT): $$(grep -c '^FAIL' $(GATE_DIR)/mutant.txt) faults, $$(grep 'u_datapath_gate differs' $(GATE_DIR)/mutant.txt | sed 's/^FAIL gate check: //')"; \
	  else echo "gate-activity: the check passed the RTL with $(GATE_MUTANT)"; cat $(GATE_DIR)/mutant.txt; exit 1; fi
	@$(call gate_copy,closed,$(GATE_CLOSED)); \
	  if test $$? -ne 0 && grep -q "^FAIL gate check: .*u_stage_first_gate loses the loads" $(GATE_DIR)/closed.txt; then \
	    echo "with $(GATE_CLOSED): $$(grep -c '^FAIL' $(GATE_DIR)/closed.txt) faults, $$(grep 'u_stage_first_gate loses' $(GATE_DIR)/closed.txt | sed 's/^FAIL gate check: //')"; \
	  else echo "gate-activity: the check passed the RTL with $(GATE_CLOSED)"; cat $(GATE_DIR)/closed.txt; exit 1; fi
