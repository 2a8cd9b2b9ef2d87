# hand-off views of a routed build, each read back before it enters the manifest

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/checks
HANDOFF_MODES := func shift capture bist
HANDOFF_LAYOUT := $(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.gds $(CTS_DIR)/scan_chains.txt
HANDOFF_VIEWS := slice_encoder.gds slice_encoder.lef slice_encoder.v slice_encoder.spef \
  slice_encoder_ss.lib slice_encoder_tt.lib slice_encoder_ff.lib scan_chains.txt \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc)
HANDOFF_THREADS ?= 4
STA ?= sta
OPENROAD ?= openroad

# the timing views leave out the port drivers, which name the slow library, and
# the derates and uncertainty, which the chip applies to the block itself
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/func_views.sdc

# the edges that the floorplan gives the pins
HANDOFF_PIN_EDGES := west=pix_* east=enc_* north=clk north=rst_n north=reg_* north=s_axi_* south=scan_* south=tap_*

# A model that reads better than flat timing can hide a violation in the chip, so
# it gets only the interpolation error of its tables (ps). One that reads worse
# costs the chip margin only, and may lose up to the 5% derate on the register
# clock's insertion delay (about 380 ps at SS), because its register ports have
# no credit for the clock path they share with the divider.
MODEL_OPTIMISM ?= 2
MODEL_PESSIMISM ?= 20

HANDOFF_STA = $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# OpenSTA passes no rising edge through a clock gate that is held open (SE at 1 in
# shift), because the condition on its falling arc disables the unconditioned
# rising one. The read-back and the flat timing use run-time copies of the flop
# libraries without that condition, so the registers behind the gates are timed.
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty
handoff_libs = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
HANDOFF_NETLIST_ENV = NETLIST=$(HANDOFF_DIR)/slice_encoder.v SPEF=$(HANDOFF_DIR)/slice_encoder.spef

# the layout is an input here and is never rebuilt: run 'make gds' first
.PHONY: handoff
handoff:
	@for file in $(HANDOFF_LAYOUT); do test -s $$file || { echo "handoff: $$file missing"; exit 1; }; done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_WORK)

	grep -v "^set_driving_cell\|^set_timing_derate\|^set_clock_uncertainty" $(FLOW_SDC) > $(HANDOFF_VIEW_SDC)
	@status=0; $(foreach corner,SS TT FF,$(TIMING_ENV) CORNER=$(corner) LIBS='$(call corner_libs,$(corner))' \
	  DEF=$(ROUTE_DIR)/final.def VIEW_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_DIR=$(HANDOFF_DIR) \
	  RAW_LEF=$(HANDOFF_WORK)/writer.lef THREADS=$(HANDOFF_THREADS) \
	  $(TIMER) flow/handoff.tcl > $(HANDOFF_WORK)/views_$(corner).log 2>&1 || status=1;) \
	  test $$status -eq 0 || { echo "handoff: a view failed, see $(HANDOFF_WORK)/views_*.log"; exit 1; }
	cp $(ROUTE_DIR)/final.gds $(HANDOFF_DIR)/slice_encoder.gds
	cp $(CTS_DIR)/scan_chains.txt $(HANDOFF_DIR)/scan_chains.txt

	$(PYTHON) scripts/handoff_lef $(HANDOFF_WORK)/writer.lef --def $(ROUTE_DIR)/final.def -o $(HANDOFF_DIR)/slice_encoder.lef
	$(PYTHON) scripts/handoff_lef_check $(HANDOFF_DIR)/slice_encoder.lef --def $(ROUTE_DIR)/final.def \
	  $(foreach edge,$(HANDOFF_PIN_EDGES),--edge '$(edge)') | tee $(HANDOFF_WORK)/lef_check.txt
	@awk '/^  PIN VDD/ { supply = 1 } supply && /^ *RECT / && !dropped { dropped = 1; next } { print }' \
	  $(HANDOFF_DIR)/slice_encoder.lef > $(HANDOFF_WORK)/strap_missing.lef
	@$(PYTHON) scripts/handoff_lef_check $(HANDOFF_WORK)/strap_missing.lef --def $(ROUTE_DIR)/final.def \
	  > $(HANDOFF_WORK)/lef_check_strap_missing.txt; status=$$?; \
	  if test $$status -ne 0 && grep -q "^FAIL VDD on M8: .* 1 missing" $(HANDOFF_WORK)/lef_check_strap_missing.txt; then \
	    echo "lef check without one VDD strap: $$(grep ^FAIL $(HANDOFF_WORK)/lef_check_strap_missing.txt)"; \
	  else echo "handoff: the LEF check did not catch a missing strap"; cat $(HANDOFF_WORK)/lef_check_strap_missing.txt; exit 1; fi

	@mkdir -p $(HANDOFF_LIBERTY); for lib in $(foreach lib,$(foreach corner,SS TT FF,$(call corner_libs,$(corner))),$(if $(findstring _SEQ_,$(lib)),$(lib))); do \
	  copy=$(HANDOFF_LIBERTY)/$$(basename $$lib); \
	  awk '/timing_type : combinational_fall;/ { fall = 1; print; next } \
	    fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; next } { fall = 0; print }' $$lib > $$copy; \
	  test $$(wc -l < $$copy) -lt $$(wc -l < $$lib) \
	    || { echo "handoff: no clock gate arc changed in $$lib"; exit 1; }; \
	done

# The reference pins are picked in openroad, as at sign-off, where the macros do not
# count toward a clock's mean arrival.
	@for mode in $(HANDOFF_MODES); do \
	  $(TIMING_ENV) LIBS='$(call corner_libs,SS)' CORNER=SS MODE=$$mode MODE_SDC=constraints/$$mode.sdc \
	    OUT_SDC=$(HANDOFF_DIR)/constraints/$$mode.sdc $(HANDOFF_NETLIST_ENV) \
	    $(OPENROAD) -exit -no_splash -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/sdc_$$mode.log; echo "handoff: constraints of $$mode not resolved"; exit 1; }; \
	  grep -h "^# .* from the register nearest" $(HANDOFF_DIR)/constraints/$$mode.sdc | sed "s/^# /$$mode: /"; \
	done

	@rm -f $(HANDOFF_WORK)/readback.txt; for mode in $(HANDOFF_MODES); do \
	  for kind in delivered project; do \
	    sdc=$$(test $$kind = delivered && echo $(HANDOFF_DIR)/constraints/$$mode.sdc || echo constraints/$$mode.sdc); \
	    LIBS='$(call handoff_libs,SS)' MODE=$$mode SDC_KIND=$$kind READ_SDC=$$sdc $(HANDOFF_NETLIST_ENV) \
	      $(HANDOFF_STA) scripts/handoff_readback.tcl > $(HANDOFF_WORK)/readback_$${mode}_$$kind.log 2>&1; \
	    grep -h "^readback $$mode $$kind " $(HANDOFF_WORK)/readback_$${mode}_$$kind.log >> $(HANDOFF_WORK)/readback.txt \
	      || { tail -5 $(HANDOFF_WORK)/readback_$${mode}_$$kind.log; echo "handoff: $$mode $$kind not read back"; exit 1; }; \
	  done; \
	done; cat $(HANDOFF_WORK)/readback.txt; \
	awk '$$5 != 0 || $$7 != 0 { bad++ } END { exit !(NR == 2 * $(words $(HANDOFF_MODES)) && !bad) }' $(HANDOFF_WORK)/readback.txt \
	  || { echo "handoff: constraints with unmatched objects or unconstrained endpoints"; exit 1; }

	$(PYTHON) scripts/handoff_wrapper $(HANDOFF_DIR)/slice_encoder.v -o $(HANDOFF_WORK)/model_wrapper.v
	@rm -f $(HANDOFF_WORK)/model_check.txt; for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  case $$corner in SS) libs='$(call handoff_libs,SS)';; TT) libs='$(call handoff_libs,TT)';; FF) libs='$(call handoff_libs,FF)';; esac; \
	  LIBS="$$libs" TOP=$(DESIGN) SLACKS=$(HANDOFF_WORK)/flat_$$lower.txt $(HANDOFF_NETLIST_ENV) \
	    $(HANDOFF_STA) scripts/handoff_model.tcl > $(HANDOFF_WORK)/flat_$$lower.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/flat_$$lower.log; exit 1; }; \
	  LIBS=$(HANDOFF_DIR)/slice_encoder_$$lower.lib TOP=$(DESIGN)_model SLACKS=$(HANDOFF_WORK)/model_$$lower.txt \
	    NETLIST=$(HANDOFF_WORK)/model_wrapper.v \
	    $(HANDOFF_STA) scripts/handoff_model.tcl > $(HANDOFF_WORK)/model_$$lower.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/model_$$lower.log; exit 1; }; \
	  $(PYTHON) scripts/handoff_compare $(HANDOFF_WORK)/flat_$$lower.txt $(HANDOFF_WORK)/model_$$lower.txt --corner $$corner \
	    --optimism $(MODEL_OPTIMISM) --pessimism $(MODEL_PESSIMISM) --table $(HANDOFF_WORK)/model_$$lower.table || exit 1; \
	  cat $(HANDOFF_WORK)/model_$$lower.table >> $(HANDOFF_WORK)/model_check.txt; \
	done

	@cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: $$view missing"; exit 1; }; done
	@state=$$(test -z "$$(git status --porcelain)" && echo clean || echo dirty); \
	{ echo "slice_encoder hand-off views"; \
	  echo "commit $$(git rev-parse HEAD) ($$(git describe --always --abbrev=12), $$state)"; \
	  echo "layout $$(sha256sum < $(ROUTE_DIR)/final.def | cut -d' ' -f1) final.def"; \
	  echo; (cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS); do \
	    printf "%-24s %11s  %s\n" $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1); done); \
	} > $(HANDOFF_DIR)/MANIFEST.txt; cat $(HANDOFF_DIR)/MANIFEST.txt
