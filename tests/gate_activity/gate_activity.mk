# every clock gate of the RTL against its model under a bench run, and the same
# run on the RTL with the data path gate's test enable inverted, which must fail

GATE_DIR ?= $(BUILD)/gate_activity
GATE_TEST ?= workload
GATE_COUNT ?= 32
GATE_MUTANT ?= tests/mutants/datapath_gate.patch
GATE_BENCH = $(sort $(wildcard tb/models/*.sv)) $(1) tb/slice_encoder_ref_pkg.sv tb/slice_encoder_tb.sv \
  tests/gate_activity/clock_gate_check.sv

.PHONY: gate-activity
gate-activity:
	@rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)/mutant
	@printf '%s\n' $(call GATE_BENCH,$(RTL)) > $(GATE_DIR)/rtl.f
	@$(SIMULATE) $(GATE_DIR)/rtl.f $(DESIGN)_tb +test=$(GATE_TEST) +period_ns=1 > $(GATE_DIR)/rtl.log 2>&1; \
	  $(PYTHON) tests/gate_activity/gate_summary $(GATE_DIR)/rtl.log --gates $(GATE_COUNT) --status $$? \
	  > $(GATE_DIR)/rtl.txt; status=$$?; cat $(GATE_DIR)/rtl.txt; exit $$status
	@cp -r rtl $(GATE_DIR)/mutant/rtl && patch -s -d $(GATE_DIR)/mutant -p1 < $(GATE_MUTANT) \
	  && ! diff -q rtl $(GATE_DIR)/mutant/rtl > /dev/null || { echo "gate-activity: $(GATE_MUTANT) changes nothing"; exit 1; }
	@printf '%s\n' $(call GATE_BENCH,$(addprefix $(GATE_DIR)/mutant/,$(RTL))) > $(GATE_DIR)/mutant.f
	@$(SIMULATE) $(GATE_DIR)/mutant.f $(DESIGN)_tb +test=$(GATE_TEST) +period_ns=1 > $(GATE_DIR)/mutant.log 2>&1; \
	  $(PYTHON) tests/gate_activity/gate_summary $(GATE_DIR)/mutant.log --gates $(GATE_COUNT) --status $$? \
	  > $(GATE_DIR)/mutant.txt; \
	  if test $$? -ne 0 && grep -q "^FAIL gate check: .*u_datapath_gate differs from its model" $(GATE_DIR)/mutant.txt; then \
	    echo "with $(GATE_MUTANT): $$(grep -c '^FAIL' $(GATE_DIR)/mutant.txt) faults, $$(grep 'u_datapath_gate differs' $(GATE_DIR)/mutant.txt | sed 's/^FAIL gate check: //')"; \
	  else echo "gate-activity: the check passed the RTL with $(GATE_MUTANT)"; cat $(GATE_DIR)/mutant.txt; exit 1; fi
