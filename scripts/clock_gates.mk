# mean clock arrival behind each RTL clock gate against the ungated registers
# of its clock, at SS, TT and FF (scripts/clock_gates.tcl)

CLOCK_GATES_DEF ?= $(ROUTE_DIR)/final.def
CLOCK_GATES_ROUTED ?= 1
CLOCK_GATES_REPORT := $(BUILD)/reports/clock_gates.txt
clock_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

.PHONY: clock-gates
clock-gates: $(CLOCK_GATES_DEF)
	@mkdir -p $(dir $(CLOCK_GATES_REPORT)) && rm -f $(CLOCK_GATES_REPORT)
	@status=0; $(foreach corner,SS TT FF,$(TIMING_ENV) CORNER=$(corner) LIBS='$(call corner_libs,$(corner))' \
	  DEF=$< ROUTED=$(CLOCK_GATES_ROUTED) REPORT=$(CLOCK_GATES_REPORT) FLOW_DIR=flow \
	  CLOCK_GATE_MASTERS='$(call clock_setting,CLOCK_GATE_MASTERS)' MACRO_CLOCK_GATES='$(call clock_setting,MACRO_CLOCK_GATES)' \
	  CLOCK_DIVIDER_INSTANCE='$(call clock_setting,CLOCK_DIVIDER_INSTANCE)' CLOCK_REG_GATE='$(call clock_setting,CLOCK_REG_GATE)' \
	  $(TIMER) scripts/clock_gates.tcl > $(BUILD)/reports/clock_gates_$(corner).log 2>&1 || status=1;) \
	cat $(CLOCK_GATES_REPORT); exit $$status
