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

# mutant 22 holds the mux's functional select high; the divided clock is clk
# passed by a gate, so in test mode clk alone still passes
MUX_SELECT_PATCH ?= tests/mutants/mux_select.patch
mux_select_UNIT := clock_mux
mux_select_PATCH = $(MUX_SELECT_PATCH)
mux_select_SOURCES := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x2_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/clock_mux.sv \
  tests/mutants/mux_select_miter.sv

MUTANT_PROOFS := queue_first init_return macro_gate store_gate mux_select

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

# The data path gate (mutant 20) is at the top, so the whole top is read twice:
# the RTL with its data path and the units that drive it, and the mutant with
# only its data path, whose inputs are tied to the RTL's in the miter.
DATAPATH_GATE_PATCH ?= tests/mutants/datapath_gate.patch
DATAPATH_GATE_RTL ?= $(or $(RTL),rtl/slice_encoder_pkg.sv $(filter-out rtl/slice_encoder_pkg.sv,$(sort $(wildcard rtl/*.sv))))
DATAPATH_GATE_SOURCES = $(DATAPATH_GATE_RTL) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/AO22x2_ASAP7_75t_R.sv \
  tb/models/BUFx2_ASAP7_75t_R.sv tests/rules/macro_stubs.sv tests/mutants/datapath_gate_miter.sv

# the block former, flatness, transform and sizer, then the packer up to its
# chunk stage, then its word assembly, each taking from the one before what
# that one shows
datapath_gate_front_OPTIONS := mode prove|depth 1|timeout 900
datapath_gate_front_ENGINE := smtbmc yices
datapath_gate_front_DEFINES := -D FRONT
datapath_gate_front_CUTS := w:gold.packer_busy w:mutant.packer_busy

datapath_gate_core_OPTIONS := mode prove|depth 1|timeout 900
datapath_gate_core_ENGINE := smtbmc yices
datapath_gate_core_DEFINES := -D PACKER -D CORE
datapath_gate_core_CUTS := w:mutant.coef_valid w:mutant.coef_data w:mutant.coef_pixels w:mutant.packer_busy \
  w:gold.coef_data w:gold.coef_pixels w:gold.flat_flag w:gold.sizes w:gold.sizes_raw

datapath_gate_words_OPTIONS := mode prove|depth 1|timeout 900
datapath_gate_words_ENGINE := smtbmc yices
datapath_gate_words_DEFINES := -D PACKER -D WORDS
datapath_gate_words_CUTS := $(datapath_gate_core_CUTS) w:mutant.u_packer.chunk_valid w:mutant.u_packer.chunk \
  w:mutant.u_packer.chunk_length w:mutant.u_packer.chunk_flush \
  w:gold.u_packer.chunk w:gold.u_packer.chunk_length w:gold.u_packer.chunk_flush

# the variant of the rule proofs in which stage_valid and flat_valid of
# flatness lose their reset: a strobe held over from before the reset stays in
# the RTL while its gate is closed, and the mutant clears it, so this must fail
datapath_gate_unreset_OPTIONS := mode bmc|depth 6|timeout 900
datapath_gate_unreset_ENGINE := abc bmc3
datapath_gate_unreset_DEFINES := -D FRONT -D OUTPUTS_ONLY
datapath_gate_unreset_CUTS := $(datapath_gate_front_CUTS)
datapath_gate_unreset_VARIANT := tests/rules/flatness_reset.patch

DATAPATH_GATE_JOBS := datapath_gate_front datapath_gate_core datapath_gate_words datapath_gate_unreset

# The packer's two jobs are not decided within their limit, so mutant 20
# stays a survivor; they are kept as a target of their own, which fails.
.PHONY: $(addprefix mutant-proof-,$(DATAPATH_GATE_JOBS)) datapath-gate-packer
mutant-proofs: mutant-proof-datapath_gate_front mutant-proof-datapath_gate_unreset
datapath-gate-packer: mutant-proof-datapath_gate_core mutant-proof-datapath_gate_words

$(addprefix mutant-proof-,$(DATAPATH_GATE_JOBS)): mutant-proof-%:
	rm -rf $(MUTANT_DIR)/$*
	@mkdir -p $(MUTANT_DIR)/$*/mutant/rtl
	@cp --parents $(DATAPATH_GATE_SOURCES) $(MUTANT_DIR)/$*/
	@if [ -n "$($*_VARIANT)" ]; then \
	  patch -s -d $(MUTANT_DIR)/$* -p1 < "$($*_VARIANT)" || exit 1; \
	  ! diff -rq rtl $(MUTANT_DIR)/$*/rtl > /dev/null || { echo "$($*_VARIANT) changes nothing"; exit 1; }; \
	fi
	cp $(MUTANT_DIR)/$*/rtl/slice_encoder.sv $(MUTANT_DIR)/$*/mutant/rtl/
	patch -s -d $(MUTANT_DIR)/$*/mutant -p1 < $(DATAPATH_GATE_PATCH)
	@! cmp -s $(MUTANT_DIR)/$*/rtl/slice_encoder.sv $(MUTANT_DIR)/$*/mutant/rtl/slice_encoder.sv \
	  || { echo "$(DATAPATH_GATE_PATCH) changes nothing"; exit 1; }
	sed 's/^module slice_encoder\b/module slice_encoder_mutant/' $(MUTANT_DIR)/$*/mutant/rtl/slice_encoder.sv \
	  > $(MUTANT_DIR)/$*/slice_encoder_mutant.sv
	@grep -q '^module slice_encoder_mutant\b' $(MUTANT_DIR)/$*/slice_encoder_mutant.sv || { echo "no module slice_encoder"; exit 1; }
	@sed -e 's/@OPTIONS@/$($*_OPTIONS)/' -e 's/@ENGINE@/$($*_ENGINE)/' -e 's/@DEFINES@/$($*_DEFINES)/' -e 's/@CUTS@/$($*_CUTS)/' \
	  -e 's|@SOURCES@|$(addprefix $(abspath $(MUTANT_DIR)/$*)/,$(DATAPATH_GATE_SOURCES) slice_encoder_mutant.sv)|' \
	  tests/mutants/datapath_gate.sby | tr '|' '\n' > $(MUTANT_DIR)/$*/datapath_gate.sby
	@cd $(MUTANT_DIR)/$* && start=$$(date +%s); \
	  timeout $(MUTANT_WALL_S) $(SBY) -f datapath_gate.sby > sby.log 2>&1; status=$$?; \
	  grep -h "summary: engine\|failed assertion\|Assert failed\|DONE" sby.log; \
	  echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ -n "$($*_VARIANT)" ]; then \
	    grep -q "DONE (FAIL, rc=2)" sby.log && grep -q "Assert failed in datapath_gate_miter" sby.log \
	      || { echo "$*: the variant was not refuted"; exit 1; }; \
	  else \
	    test $$status -eq 0 && grep -q "DONE (PASS, rc=0)" sby.log || { echo "$*: not proved"; exit 1; }; \
	  fi
