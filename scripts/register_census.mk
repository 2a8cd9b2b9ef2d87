# register groups of the RTL by clock, width, load enable and load rate under
# the workload run (scripts/register_census)

REGISTER_CENSUS_DIR ?= $(BUILD)/register_census
REGISTER_CENSUS_TEST ?= workload
REGISTER_CENSUS_FLAGS ?=
YOSYS ?= yosys

.PHONY: register-census
register-census:
	$(PYTHON) scripts/register_census --top $(DESIGN) $(addprefix --rtl ,$(RTL)) \
	  $(addprefix --model ,$(sort $(wildcard tb/models/*.sv))) $(addprefix --bench ,$(sort $(wildcard tb/*.sv))) \
	  --bench-top $(DESIGN)_tb --plusarg +test=$(REGISTER_CENSUS_TEST) --plusarg +period_ns=1 \
	  --map scripts/register_census_map.v --flop scripts/register_census_flop.sv --yosys $(YOSYS) \
	  --simulator '$(SIMULATE)' --out $(REGISTER_CENSUS_DIR) $(REGISTER_CENSUS_FLAGS)
