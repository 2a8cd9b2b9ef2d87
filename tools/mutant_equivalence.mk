# the BIST start mutant against the RTL by eqcheck, from one reset cycle

MUTANT_EQ_TOOL ?= eqcheck
MUTANT_EQ_REF_TOOL ?= gatesyn
MUTANT_EQ_WALL_S ?= 600
MUTANT_EQ_THREADS ?= 4
BIST_START_PATCH ?= tests/mutants/bist_start.patch
BIST_START_DIR = $(MUTANT_DIR)/bist_start
BIST_START_SOURCES := tb/models/BUFx2_ASAP7_75t_R.sv

# the checker reads the RTL only as gatesyn's reference, and the mutant only
# as cells, so Yosys maps the mutated copy to its gate cells; its x constants
# become 0, which must then match every value of the reference's x
BIST_START_CELLS = read_slang --top mbist $(BIST_START_SOURCES) $(BIST_START_DIR)/mutant/rtl/mbist.sv; \
  hierarchy -top mbist; proc; flatten; opt; techmap; opt; setundef -zero; opt; setattr -unset init; \
  write_verilog -noattr -noexpr $(BIST_START_DIR)/in/mutant.v

.PHONY: mutant-equivalence
mutant-equivalence:
	rm -rf $(BIST_START_DIR)
	@mkdir -p $(BIST_START_DIR)/in $(BIST_START_DIR)/mutant/rtl
	cp rtl/mbist.sv $(BIST_START_DIR)/mutant/rtl/
	patch -s -d $(BIST_START_DIR)/mutant -p1 < $(BIST_START_PATCH)
	@! cmp -s rtl/mbist.sv $(BIST_START_DIR)/mutant/rtl/mbist.sv || { echo "$(BIST_START_PATCH) changes nothing"; exit 1; }
	$(MUTANT_EQ_REF_TOOL) ref --top mbist --findings $(BIST_START_DIR)/in/findings.txt \
	  -o $(BIST_START_DIR)/in/ref.v $(BIST_START_SOURCES) rtl/mbist.sv > $(BIST_START_DIR)/ref.log 2>&1 \
	  || { tail -5 $(BIST_START_DIR)/ref.log; exit 1; }
	yosys -q -l $(BIST_START_DIR)/mutant.log -p '$(BIST_START_CELLS)'
	printf '%s\n' 'input_paths: [in/ref.v, in/mutant.v]' 'verilog_design1_top: mbist' 'verilog_design2_top: mbist' \
	  'coarse_cells: true' 'fine_cells: both' 'mode: reset' 'clock: clk' 'reset: {reset: 1}' 'reset_cycles: 1' \
	  'threads: $(MUTANT_EQ_THREADS)' 'budget_wall_s: $(MUTANT_EQ_WALL_S)' 'report_json: report.json' \
	  'log_file: eqcheck.log' > $(BIST_START_DIR)/job.yaml
	@cd "$$(realpath $(BIST_START_DIR))" && start=$$(date +%s); \
	  $(MUTANT_EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict\|Found difference" run.log | cut -c1-400; \
	  echo "bist_start: eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status
