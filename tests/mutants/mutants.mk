# proofs that the surviving mutants change no output of their unit

MUTANT_DIR ?= $(or $(BUILD),build/slice_encoder)/mutants
MUTANT_WALL_S ?= 1200
SBY ?= sby

QUEUE_FIRST_PATCH ?= tests/mutants/queue_first.patch
INIT_RETURN_PATCH ?= tests/mutants/init_return.patch
MACRO_GATE_PATCH ?= tests/mutants/macro_gate.patch

queue_first_UNIT := rate_control
queue_first_PATCH = $(QUEUE_FIRST_PATCH)
queue_first_SOURCES := rtl/slice_encoder_pkg.sv tests/mutants/gate_model.sv rtl/clock_gate.sv tests/mutants/table_box.sv \
  rtl/rate_control.sv tests/mutants/rate_control_miter.sv tests/mutants/gated_flops.v

init_return_UNIT := rate_control
init_return_PATCH = $(INIT_RETURN_PATCH)
init_return_SOURCES := $(queue_first_SOURCES)

macro_gate_UNIT := sram_256x64
macro_gate_PATCH = $(MACRO_GATE_PATCH)
macro_gate_SOURCES := tests/mutants/macro_models.sv rtl/clock_gate.sv rtl/sram_256x64.sv tests/mutants/macro_gate_miter.sv

store_gate_UNIT := sram_256x64
store_gate_PATCH = $(MACRO_GATE_PATCH)
store_gate_HOST := line_store
store_gate_INSTANCE := u_bank0_ram1
store_gate_SOURCES := tests/mutants/store_models.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/line_store.sv \
  tests/mutants/store_gate_miter.sv tests/mutants/gated_flops.v

MUTANT_PROOFS := queue_first init_return macro_gate store_gate

include tools/mutant_equivalence.mk

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS))
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS)) mutant-equivalence
	@echo "mutant proofs: every proof passed"

# the unit is copied, patched and renamed, so that both copies sit in one miter,
# and a host takes the patched unit at one instance;
# only a PASS of the proof counts, and a timeout or an undecided proof fails
$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	rm -rf $(MUTANT_DIR)/$*
	@mkdir -p $(MUTANT_DIR)/$*/mutant/rtl
	cp rtl/$($*_UNIT).sv $(MUTANT_DIR)/$*/mutant/rtl/
	patch -s -d $(MUTANT_DIR)/$*/mutant -p1 < $($*_PATCH)
	@! cmp -s rtl/$($*_UNIT).sv $(MUTANT_DIR)/$*/mutant/rtl/$($*_UNIT).sv || { echo "$($*_PATCH) changes nothing"; exit 1; }
	sed 's/^module $($*_UNIT)\b/module $($*_UNIT)_mutant/' $(MUTANT_DIR)/$*/mutant/rtl/$($*_UNIT).sv \
	  > $(MUTANT_DIR)/$*/$($*_UNIT)_mutant.sv
	@grep -q '^module $($*_UNIT)_mutant\b' $(MUTANT_DIR)/$*/$($*_UNIT)_mutant.sv || { echo "no module $($*_UNIT)"; exit 1; }
	@if [ -n "$($*_HOST)" ]; then \
	  sed -e 's/^module $($*_HOST)\b/module $($*_HOST)_mutant/' \
	    -e 's/^\( *\)$($*_UNIT) $($*_INSTANCE) (/\1$($*_UNIT)_mutant $($*_INSTANCE) (/' \
	    rtl/$($*_HOST).sv > $(MUTANT_DIR)/$*/$($*_HOST)_mutant.sv; \
	  test "$$(grep -c '^module $($*_HOST)_mutant\b\|^ *$($*_UNIT)_mutant $($*_INSTANCE) (' \
	    $(MUTANT_DIR)/$*/$($*_HOST)_mutant.sv)" = 2 || { echo "no instance $($*_INSTANCE) in $($*_HOST)"; exit 1; }; \
	fi
	cp $($*_SOURCES) tests/mutants/$*.sby $(MUTANT_DIR)/$*/
	@cd $(MUTANT_DIR)/$* && start=$$(date +%s); \
	  timeout $(MUTANT_WALL_S) $(SBY) -f $*.sby > sby.log 2>&1; status=$$?; \
	  grep -h "summary: engine\|failed assertion\|DONE" sby.log; \
	  echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" sby.log
