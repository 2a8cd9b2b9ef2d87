# hand-off views of a routed build, each read back before it enters the manifest

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/checks
HANDOFF_MODES := func shift capture bist
HANDOFF_CHAINS ?= $(CTS_DIR)/scan_chains.txt
HANDOFF_SPARES ?= $(FLOORPLAN_DIR)/spares.txt
HANDOFF_LAYOUT := $(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.gds $(HANDOFF_CHAINS) $(HANDOFF_SPARES)
HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS := slice_encoder.gds slice_encoder.lef slice_encoder.v slice_encoder.spef \
  slice_encoder_ss.lib slice_encoder_tt.lib slice_encoder_ff.lib scan_chains.txt slice_encoder.spares.csv \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,constraints/$(mode)_$(corner).sdc))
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

# The project's SDC is timed in openroad, as at sign-off, where the macros do not
# count toward a clock's mean arrival; in sta they do, and its pick lay up to
# 1.0 ps of slack off sign-off's (capture at TT, run signoff-12). The delivered
# SDC is timed in sta, as a chip's timer reads it. The same pins give the same
# slacks, so only one unit of the report's last digit is allowed (ps).
HANDOFF_PIN_TOLERANCE ?= 0.015

# the GDS read-back needs KLayout's Python module
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_GDS_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
HANDOFF_MACROS := fakeram_256x64 fakeram7_64x28
HANDOFF_MACRO_LEFS := $(foreach macro,$(HANDOFF_MACROS),$(filter %/$(macro).lef,$(LEFS)))

# The spare cell view gives each island the nearest leaf of the ungated clk tree
# and the skew that a spare register clocked from it would add at SS: the Elmore
# delay of a wire on the clock layer as long as the distance, and what that wire
# and the register's clock pin add to the leaf buffer's delay. The delay tables
# grow with load almost alike at every input slew (0.48 to 0.49 ps/fF for a
# BUFx12f from 20 to 40 ps), so one slew serves every leaf.
HANDOFF_SPARE_SLEW ?= 40

# Each island also gets the nearest leaf of the clk_reg tree and the arrivals at
# SS and FF of both trees' registers around it, from the sink files of the clock
# report of this layout. The hand-off therefore runs after make clock-report
# when both are goals (as in make signoff), and is not built when that report
# fails. A list of the spare cells that a metal change has used (one instance a
# line) leaves them out of the view.
HANDOFF_CLOCK_SINKS := $(foreach corner,SS FF,$(BUILD)/reports/clock_sinks_$(corner).txt)
HANDOFF_SPARE_REACH ?= $(call flow_setting,SPARE_REACH_UM)
HANDOFF_SPARES_USED ?=
HANDOFF_SPARE_ARRIVALS = --ss-sinks $(word 1,$(HANDOFF_CLOCK_SINKS)) --ff-sinks $(word 2,$(HANDOFF_CLOCK_SINKS)) \
  --reach $(HANDOFF_SPARE_REACH) $(if $(HANDOFF_SPARES_USED),--used $(HANDOFF_SPARES_USED))
handoff: | $(filter clock-report,$(MAKECMDGOALS))

# the sign-off run that judged the layout, and the configuration that names its GDS
HANDOFF_DESIGN ?= $(DESIGN)
SIGNOFF_CONFIG ?= signoff/$(HANDOFF_DESIGN).toml
SIGNOFF_REPORT ?= $(BUILD_ROOT)/signoff/$(HANDOFF_DESIGN)/report.json

# OpenSTA passes no rising edge through a clock gate that is held open (SE at 1 in
# shift), because the condition on its falling arc disables the unconditioned
# rising one. The read-back and the flat timing use run-time copies of the flop
# libraries without that condition, so the registers behind the gates are timed.
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty
handoff_libs = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
HANDOFF_NETLIST_ENV = NETLIST=$(HANDOFF_DIR)/slice_encoder.v SPEF=$(HANDOFF_DIR)/slice_encoder.spef

# every read-back line clean, and each delivered SDC within the tolerance of the
# project's at its mode and corner
handoff_readback_check = awk '$$6 != 0 || $$8 != 0 { bad++ } \
  { key = $$2 " " $$3; if (key in setup) { gap = setup[key] - $$10; if (gap < 0) gap = -gap; \
      if (gap > $(HANDOFF_PIN_TOLERANCE)) differ++; gap = hold[key] - $$12; if (gap < 0) gap = -gap; \
      if (gap > $(HANDOFF_PIN_TOLERANCE)) differ++ } \
    setup[key] = $$10; hold[key] = $$12 } \
  END { exit !(NR == 2 * $(words $(HANDOFF_CORNERS)) * $(words $(HANDOFF_MODES)) && !bad && !differ) }'

# libraries of the corner named in a recipe's $$corner: libs as the flow reads
# them, timed with the clock gate copies, and lower for file names
handoff_corner_libs = case $$corner in \
  SS) libs='$(call corner_libs,SS)'; timed='$(call handoff_libs,SS)';; \
  TT) libs='$(call corner_libs,TT)'; timed='$(call handoff_libs,TT)';; \
  FF) libs='$(call corner_libs,FF)'; timed='$(call handoff_libs,FF)';; \
  *) echo "handoff: no corner $$corner"; exit 1;; \
  esac; lower=$$(echo $$corner | tr A-Z a-z)

# the layout is an input here and is never rebuilt: run 'make gds' first
.PHONY: handoff handoff-signed handoff-reference
handoff: $(CELL_MODELS)
	@for file in $(HANDOFF_LAYOUT); do test -s $$file || { echo "handoff: $$file missing"; exit 1; }; done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/constraints $(HANDOFF_WORK)

	grep -v "^set_driving_cell\|^set_timing_derate\|^set_clock_uncertainty" $(FLOW_SDC) > $(HANDOFF_VIEW_SDC)
	@status=0; $(foreach corner,SS TT FF,$(TIMING_ENV) CORNER=$(corner) LIBS='$(call corner_libs,$(corner))' \
	  DEF=$(ROUTE_DIR)/final.def VIEW_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_DIR=$(HANDOFF_DIR) \
	  RAW_LEF=$(HANDOFF_WORK)/writer.lef THREADS=$(HANDOFF_THREADS) \
	  $(TIMER) flow/handoff.tcl > $(HANDOFF_WORK)/views_$(corner).log 2>&1 || status=1;) \
	  test $$status -eq 0 || { echo "handoff: a view failed, see $(HANDOFF_WORK)/views_*.log"; exit 1; }
	cp $(ROUTE_DIR)/final.gds $(HANDOFF_DIR)/slice_encoder.gds
	cp $(HANDOFF_CHAINS) $(HANDOFF_DIR)/scan_chains.txt

	$(PYTHON) scripts/handoff_lef $(HANDOFF_WORK)/writer.lef --def $(ROUTE_DIR)/final.def -o $(HANDOFF_DIR)/slice_encoder.lef
	$(PYTHON) scripts/handoff_lef_check $(HANDOFF_DIR)/slice_encoder.lef --def $(ROUTE_DIR)/final.def \
	  $(foreach edge,$(HANDOFF_PIN_EDGES),--edge '$(edge)') > $(HANDOFF_WORK)/lef_check.txt; \
	  status=$$?; cat $(HANDOFF_WORK)/lef_check.txt; exit $$status
	@awk '/^  PIN VDD/ { supply = 1 } supply && /^ *RECT / && !dropped { dropped = 1; next } { print }' \
	  $(HANDOFF_DIR)/slice_encoder.lef > $(HANDOFF_WORK)/strap_missing.lef
	@$(PYTHON) scripts/handoff_lef_check $(HANDOFF_WORK)/strap_missing.lef --def $(ROUTE_DIR)/final.def \
	  > $(HANDOFF_WORK)/lef_check_strap_missing.txt; status=$$?; \
	  if test $$status -ne 0 && grep -q "^FAIL VDD on M8: .* 1 missing" $(HANDOFF_WORK)/lef_check_strap_missing.txt; then \
	    echo "lef check without one VDD strap: $$(grep ^FAIL $(HANDOFF_WORK)/lef_check_strap_missing.txt)"; \
	  else echo "handoff: the LEF check did not catch a missing strap"; cat $(HANDOFF_WORK)/lef_check_strap_missing.txt; exit 1; fi

	$(HANDOFF_PYTHON) scripts/handoff_gds $(HANDOFF_DIR)/slice_encoder.gds --def $(ROUTE_DIR)/final.def --top $(DESIGN) \
	  $(addprefix --lef ,$(HANDOFF_MACRO_LEFS)) --tech $(HANDOFF_GDS_TECH) > $(HANDOFF_WORK)/gds_check.txt; \
	  status=$$?; cat $(HANDOFF_WORK)/gds_check.txt; exit $$status
	@$(HANDOFF_PYTHON) scripts/handoff_gds_damage $(HANDOFF_DIR)/slice_encoder.gds -o $(HANDOFF_WORK)/damaged.gds \
	  --move $(lastword $(HANDOFF_MACROS)) --unlabel clk > /dev/null || exit 1; \
	  $(HANDOFF_PYTHON) scripts/handoff_gds $(HANDOFF_WORK)/damaged.gds --def $(ROUTE_DIR)/final.def --top $(DESIGN) \
	    $(addprefix --lef ,$(HANDOFF_MACRO_LEFS)) --tech $(HANDOFF_GDS_TECH) > $(HANDOFF_WORK)/gds_check_damaged.txt; \
	  status=$$?; rm -f $(HANDOFF_WORK)/damaged.gds; \
	  if test $$status -ne 0 && grep -q "^FAIL $(lastword $(HANDOFF_MACROS)) at .* is not in the GDS" $(HANDOFF_WORK)/gds_check_damaged.txt \
	    && grep -q "^FAIL pin clk has no label" $(HANDOFF_WORK)/gds_check_damaged.txt; then \
	    echo "gds check with one macro moved and the clk label removed: $$(grep -c ^FAIL $(HANDOFF_WORK)/gds_check_damaged.txt) faults"; \
	  else echo "handoff: the GDS check did not catch a moved macro and a missing label"; cat $(HANDOFF_WORK)/gds_check_damaged.txt; exit 1; fi

# the spare cell view is read back against the floorplan's list, the layout and the clock report
	@for file in $(HANDOFF_CLOCK_SINKS); do \
	  test -s $$file || { echo "handoff: $$file missing, run make clock-report on this layout first"; exit 1; }; done
	$(PYTHON) scripts/handoff_spares --list $(HANDOFF_SPARES) --def $(ROUTE_DIR)/final.def $(addprefix --lef ,$(LEFS)) \
	  $(addprefix --lib ,$(call corner_libs,SS)) --platform-rc $(PLATFORM_DIR)/setRC.tcl --layer-rc flow/layer_rc.tcl \
	  --prefix '$(SPARE_PREFIX)' --slew $(HANDOFF_SPARE_SLEW) $(HANDOFF_SPARE_ARRIVALS) -o $(HANDOFF_DIR)/slice_encoder.spares.csv
	$(PYTHON) scripts/handoff_spares_check $(HANDOFF_DIR)/slice_encoder.spares.csv --list $(HANDOFF_SPARES) \
	  --def $(ROUTE_DIR)/final.def --prefix '$(SPARE_PREFIX)' $(HANDOFF_SPARE_ARRIVALS) > $(HANDOFF_WORK)/spares_check.txt; \
	  status=$$?; cat $(HANDOFF_WORK)/spares_check.txt; exit $$status
	@sed '$$d' $(HANDOFF_DIR)/slice_encoder.spares.csv > $(HANDOFF_WORK)/spares_short.csv; \
	  $(PYTHON) scripts/handoff_spares_check $(HANDOFF_WORK)/spares_short.csv --list $(HANDOFF_SPARES) \
	    --def $(ROUTE_DIR)/final.def --prefix '$(SPARE_PREFIX)' $(HANDOFF_SPARE_ARRIVALS) > $(HANDOFF_WORK)/spares_check_short.txt; \
	  if test $$? -ne 0 && grep -q "^FAIL spares view: .* of the list is not in the view" $(HANDOFF_WORK)/spares_check_short.txt; then \
	    echo "spares view without its last row: $$(grep "^FAIL spares view: .* not in the view" $(HANDOFF_WORK)/spares_check_short.txt)"; \
	  else echo "handoff: the spares view check did not catch a missing row"; cat $(HANDOFF_WORK)/spares_check_short.txt; exit 1; fi
	@awk -F, -v OFS=, 'NR == 1 { for (field = 1; field <= NF; field++) if ($$field == "clk_reg_leaf_net") column = field } \
	  NR == 2 { island = $$3 } NR > 1 && column && $$3 == island { $$column = $$column "_lost" } { print }' \
	  $(HANDOFF_DIR)/slice_encoder.spares.csv > $(HANDOFF_WORK)/spares_leaf_lost.csv; \
	  $(PYTHON) scripts/handoff_spares_check $(HANDOFF_WORK)/spares_leaf_lost.csv --list $(HANDOFF_SPARES) \
	    --def $(ROUTE_DIR)/final.def --prefix '$(SPARE_PREFIX)' $(HANDOFF_SPARE_ARRIVALS) > $(HANDOFF_WORK)/spares_check_leaf_lost.txt; \
	  if test $$? -ne 0 && grep -q "^FAIL spares view: island .*: clk_reg leaf .* is not a net of the layout" $(HANDOFF_WORK)/spares_check_leaf_lost.txt; then \
	    echo "spares view with one island's clk_reg leaf renamed: $$(grep "is not a net of the layout" $(HANDOFF_WORK)/spares_check_leaf_lost.txt)"; \
	  else echo "handoff: the spares view check did not catch a clk_reg leaf that is not in the layout"; cat $(HANDOFF_WORK)/spares_check_leaf_lost.txt; exit 1; fi

# the chain order file is read back by shifting the delivered netlist with it
	$(PYTHON) scripts/shift_sim --netlist $(HANDOFF_DIR)/slice_encoder.v --chains $(HANDOFF_DIR)/scan_chains.txt \
	  --seed $(SHIFT_SEED) --cells $(CELL_MODELS) $(addprefix --model ,$(MACRO_MODELS)) --bench $(NETSIM_BENCHES)/shift_tb.sv \
	  --simulator '$(SIMULATE)' --out $(HANDOFF_WORK)/shift > $(HANDOFF_WORK)/shift.txt; \
	  status=$$?; cat $(HANDOFF_WORK)/shift.txt; exit $$status
	@cp $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_WORK)/chains_swapped.txt && $(PYTHON) tests/faults/damage.py swap-chain $(HANDOFF_WORK)/chains_swapped.txt \
	  && ! cmp -s $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_WORK)/chains_swapped.txt || { echo "handoff: no chain file with two flops swapped"; exit 1; }; \
	  $(PYTHON) scripts/shift_sim --netlist $(HANDOFF_DIR)/slice_encoder.v --chains $(HANDOFF_WORK)/chains_swapped.txt \
	    --seed $(SHIFT_SEED) --cells $(CELL_MODELS) $(addprefix --model ,$(MACRO_MODELS)) --bench $(NETSIM_BENCHES)/shift_tb.sv \
	    --simulator '$(SIMULATE)' --out $(HANDOFF_WORK)/shift_swapped > $(HANDOFF_WORK)/shift_swapped.txt; \
	  if test $$? -ne 0 && grep -q "^order  0  FAIL .* elements not where the file puts them" $(HANDOFF_WORK)/shift_swapped.txt; then \
	    echo "shift with two flops of chain 0 swapped in the file: $$(grep "^order  0" $(HANDOFF_WORK)/shift_swapped.txt)"; \
	  else echo "handoff: the shift did not catch two swapped flops"; cat $(HANDOFF_WORK)/shift_swapped.txt; exit 1; fi

	@mkdir -p $(HANDOFF_LIBERTY); for lib in $(foreach lib,$(foreach corner,SS TT FF,$(call corner_libs,$(corner))),$(if $(findstring _SEQ_,$(lib)),$(lib))); do \
	  copy=$(HANDOFF_LIBERTY)/$$(basename $$lib); \
	  awk '/timing_type : combinational_fall;/ { fall = 1; print; next } \
	    fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; next } { fall = 0; print }' $$lib > $$copy; \
	  test $$(wc -l < $$copy) -lt $$(wc -l < $$lib) \
	    || { echo "handoff: no clock gate arc changed in $$lib"; exit 1; }; \
	done

# The reference pins are picked in openroad, where the macros do not count toward
# a clock's mean arrival. Each corner gets its own pin, as at sign-off, because
# the register nearest the mean at SS lies up to 3.6 ps off the mean at FF. The
# libraries are the copies with the clock gate arc mended, as at sign-off: with
# the stock ones, the registers behind the gates held open in shift have no
# clock arrival, the mean is taken over the ungated registers only, and a pin
# 2.1 ps off sign-off's was picked at FF (run signoff-12).
	@for mode in $(HANDOFF_MODES); do \
	  sessions=; for corner in $(HANDOFF_CORNERS); do \
	    $(handoff_corner_libs); \
	    $(TIMING_ENV) LIBS="$$timed" CORNER=$$corner MODE=$$mode MODE_SDC=constraints/$$mode.sdc \
	      OUT_SDC=$(HANDOFF_DIR)/constraints/$${mode}_$$lower.sdc $(HANDOFF_NETLIST_ENV) \
	      $(OPENROAD) -exit -no_splash -threads 1 scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$${mode}_$$lower.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	  status=0; for session in $$sessions; do wait $$session || status=1; done; \
	  test $$status -eq 0 || { tail -5 $(HANDOFF_WORK)/sdc_$${mode}_*.log; echo "handoff: constraints of $$mode not resolved"; exit 1; }; \
	  for corner in $(HANDOFF_CORNERS); do $(handoff_corner_libs); \
	    grep -h "^# .* from the register nearest" $(HANDOFF_DIR)/constraints/$${mode}_$$lower.sdc | sed "s/^# /$$mode: /"; \
	  done; \
	done

# each delivered SDC is timed at its corner and must give the slacks of the
# project's own SDC there
	@rm -f $(HANDOFF_WORK)/readback.txt; for mode in $(HANDOFF_MODES); do \
	  for kind in delivered project; do \
	    sessions=; for corner in $(HANDOFF_CORNERS); do \
	      $(handoff_corner_libs); \
	      sdc=$$(test $$kind = delivered && echo $(HANDOFF_DIR)/constraints/$${mode}_$$lower.sdc || echo constraints/$$mode.sdc); \
	      timer=$$(test $$kind = delivered && echo "$(STA) -no_init" || echo "$(OPENROAD)"); \
	      LEFS='$(LEFS)' LIBS="$$timed" MODE=$$mode CORNER=$$corner SDC_KIND=$$kind READ_SDC=$$sdc $(HANDOFF_NETLIST_ENV) \
	        $$timer -no_splash -threads 1 -exit scripts/handoff_readback.tcl \
	        > $(HANDOFF_WORK)/readback_$${mode}_$${lower}_$$kind.log 2>&1 & \
	      sessions="$$sessions $$!"; \
	    done; \
	    for session in $$sessions; do wait $$session; done; \
	    for corner in $(HANDOFF_CORNERS); do $(handoff_corner_libs); \
	      grep -h "^readback $$mode $$corner $$kind " $(HANDOFF_WORK)/readback_$${mode}_$${lower}_$$kind.log >> $(HANDOFF_WORK)/readback.txt \
	        || { tail -5 $(HANDOFF_WORK)/readback_$${mode}_$${lower}_$$kind.log; echo "handoff: $$mode $$kind not read back at $$corner"; exit 1; }; \
	    done; \
	  done; \
	done; cat $(HANDOFF_WORK)/readback.txt; \
	$(handoff_readback_check) $(HANDOFF_WORK)/readback.txt \
	  || { echo "handoff: constraints with unmatched objects, unconstrained endpoints or other slacks than the project's"; exit 1; }
	@awk '$$4 == "delivered" && !moved { $$10 += 1; moved = 1 } { print }' $(HANDOFF_WORK)/readback.txt > $(HANDOFF_WORK)/readback_moved.txt; \
	  if $(handoff_readback_check) $(HANDOFF_WORK)/readback_moved.txt; then \
	    echo "handoff: the read-back passed a delivered SDC 1 ps off the project's"; exit 1; \
	  else echo "read-back with one delivered setup slack 1 ps off the project's: refused"; fi

	$(PYTHON) scripts/handoff_wrapper $(HANDOFF_DIR)/slice_encoder.v -o $(HANDOFF_WORK)/model_wrapper.v
	@rm -f $(HANDOFF_WORK)/model_check.txt; for corner in $(HANDOFF_CORNERS); do \
	  $(handoff_corner_libs); \
	  LIBS="$$timed" TOP=$(DESIGN) SLACKS=$(HANDOFF_WORK)/flat_$$lower.txt $(HANDOFF_NETLIST_ENV) \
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
	    printf "%-28s %11s  %s\n" $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d' ' -f1); done); \
	} > $(HANDOFF_DIR)/MANIFEST.txt; cat $(HANDOFF_DIR)/MANIFEST.txt

# After the sign-off run: the delivered GDS must be the file that its DRC and
# LVS judged, and a release's views must come from a clean checkout. The merge writes the time into the GDS header, so a GDS merged
# again from the same layout differs, and the changed copy below differs in that
# field alone.
handoff-signed:
	@if echo '$(SIGNOFF_FLAGS)' | grep -q -- --release && grep -q '^commit .*, dirty)$$' $(HANDOFF_DIR)/MANIFEST.txt; then \
	  echo "FAIL the hand-off of a release was built from a work tree with changes"; exit 1; fi
	$(PYTHON) scripts/handoff_signed $(HANDOFF_DIR)/slice_encoder.gds --manifest $(HANDOFF_DIR)/MANIFEST.txt \
	  --config $(SIGNOFF_CONFIG) --report $(SIGNOFF_REPORT) > $(HANDOFF_WORK)/signed.txt; \
	  status=$$?; cat $(HANDOFF_WORK)/signed.txt; exit $$status

	@cp $(HANDOFF_DIR)/slice_encoder.gds $(HANDOFF_WORK)/changed.gds \
	  && printf '\077' | dd of=$(HANDOFF_WORK)/changed.gds bs=1 seek=21 count=1 conv=notrunc status=none \
	  && ! cmp -s $(HANDOFF_DIR)/slice_encoder.gds $(HANDOFF_WORK)/changed.gds || { echo "handoff: no changed GDS"; exit 1; }; \
	  $(PYTHON) scripts/handoff_signed $(HANDOFF_WORK)/changed.gds --view slice_encoder.gds --manifest $(HANDOFF_DIR)/MANIFEST.txt \
	    --config $(SIGNOFF_CONFIG) --report $(SIGNOFF_REPORT) > $(HANDOFF_WORK)/signed_changed.txt; \
	  status=$$?; rm -f $(HANDOFF_WORK)/changed.gds; \
	  if test $$status -ne 0 && grep -q "FAIL the delivered GDS is not the one that the sign-off run judged" $(HANDOFF_WORK)/signed_changed.txt; then \
	    echo "signed check on a GDS with another time in its header: $$(grep -c "FAIL the" $(HANDOFF_WORK)/signed_changed.txt) faults"; \
	  else echo "handoff: the signed check did not catch a changed GDS"; cat $(HANDOFF_WORK)/signed_changed.txt; exit 1; fi
	@sed 's/\.gds": "/.gds.removed": "/' $(SIGNOFF_REPORT) > $(HANDOFF_WORK)/report_without_gds.json; \
	  $(PYTHON) scripts/handoff_signed $(HANDOFF_DIR)/slice_encoder.gds --manifest $(HANDOFF_DIR)/MANIFEST.txt \
	    --config $(SIGNOFF_CONFIG) --report $(HANDOFF_WORK)/report_without_gds.json > $(HANDOFF_WORK)/signed_without_gds.txt; \
	  if test $$? -ne 0 && grep -q "FAIL .* lists no .* among its inputs" $(HANDOFF_WORK)/signed_without_gds.txt; then \
	    echo "signed check on a report without the GDS: $$(sed -n 's/^signed: //p' $(HANDOFF_WORK)/signed_without_gds.txt)"; \
	  else echo "handoff: the signed check passed a report without the GDS"; cat $(HANDOFF_WORK)/signed_without_gds.txt; exit 1; fi
	@$(PYTHON) scripts/handoff_signed $(HANDOFF_DIR)/slice_encoder.gds --manifest $(HANDOFF_DIR)/MANIFEST.txt \
	    --config $(SIGNOFF_CONFIG) --report $(HANDOFF_WORK)/no_report.json > $(HANDOFF_WORK)/signed_no_report.txt; \
	  if test $$? -ne 0 && grep -q "FAIL sign-off report .* not read" $(HANDOFF_WORK)/signed_no_report.txt; then \
	    echo "signed check without a report: $$(sed -n 's/^signed: //p' $(HANDOFF_WORK)/signed_no_report.txt)"; \
	  else echo "handoff: the signed check passed without a report"; cat $(HANDOFF_WORK)/signed_no_report.txt; exit 1; fi

# The cost of timing every corner with the SS constraints: the port budgets of
# each mode are timed at TT and FF on the SS reference pins and on the pins of
# that corner, from the views of the last make handoff.
HANDOFF_REFERENCE := $(HANDOFF_WORK)/reference
HANDOFF_REFERENCE_CORNERS ?= TT FF
HANDOFF_PORT_GROUPS := pix=pix_* enc=enc_* s_axi=s_axi_* reg=reg_* scan=scan_* tap=tap_*

handoff-reference:
	@cd $(HANDOFF_DIR) && for view in $(filter slice_encoder.v slice_encoder.spef constraints/%,$(HANDOFF_VIEWS)); do \
	  test -s $$view || { echo "handoff-reference: $(HANDOFF_DIR)/$$view missing, run make handoff first"; exit 1; }; done
	@for lib in $(filter $(HANDOFF_LIBERTY)/%,$(foreach corner,$(HANDOFF_REFERENCE_CORNERS),$(call handoff_libs,$(corner)))); do \
	  test -s $$lib || { echo "handoff-reference: $$lib missing, run make handoff first"; exit 1; }; done
	@rm -rf $(HANDOFF_REFERENCE) && mkdir -p $(HANDOFF_REFERENCE)
	@status=0; for corner in $(HANDOFF_REFERENCE_CORNERS); do \
	  $(handoff_corner_libs); \
	  for pins in ss $$lower; do \
	    sessions=; for mode in $(HANDOFF_MODES); do \
	      LIBS="$$timed" READ_SDC=$(HANDOFF_DIR)/constraints/$${mode}_$$pins.sdc TABLE=$(HANDOFF_REFERENCE)/$${mode}_$${lower}_$$pins.txt \
	        $(HANDOFF_NETLIST_ENV) $(STA) -no_init -no_splash -threads 1 -exit scripts/handoff_reference.tcl \
	        > $(HANDOFF_REFERENCE)/$${mode}_$${lower}_$$pins.log 2>&1 & \
	      sessions="$$sessions $$!"; \
	    done; \
	    for session in $$sessions; do wait $$session || status=1; done; \
	  done; \
	done; \
	test $$status -eq 0 || { echo "handoff-reference: a session failed, see $(HANDOFF_REFERENCE)/*.log"; exit 1; }
	$(PYTHON) scripts/handoff_reference $(HANDOFF_REFERENCE) --constraints $(HANDOFF_DIR)/constraints \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_REFERENCE_CORNERS) $(addprefix --group ,$(HANDOFF_PORT_GROUPS)) \
	  > $(HANDOFF_REFERENCE)/table.txt; status=$$?; cat $(HANDOFF_REFERENCE)/table.txt; exit $$status

# The chip keeps the slot of releases 1.2 to 1.4, so the abstract must be
# release 1.3's byte for byte. Its checksum was taken from a rebuild of commit
# 4b3439a (make gds clock-report handoff), whose final DEF is that of run
# signoff-15. A copy with one coordinate of pix_valid changed must fail.
HANDOFF_LEF_REFERENCE ?= 062b865e55447309d791fdd35c8aae450c5957b1ef270c97be22b70e952b25c8

.PHONY: lef-check
lef-check:
	@test -f $(HANDOFF_DIR)/slice_encoder.lef || { echo "FAIL LEF check: no $(HANDOFF_DIR)/slice_encoder.lef"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@sed '/^  PIN pix_valid$$/,/^  END pix_valid$$/s/RECT  *0 /RECT 0 1/' $(HANDOFF_DIR)/slice_encoder.lef > $(HANDOFF_WORK)/pin_moved.lef
	@test "$$(sha256sum < $(HANDOFF_WORK)/pin_moved.lef | cut -d' ' -f1)" != "$(HANDOFF_LEF_REFERENCE)" \
	  && ! cmp -s $(HANDOFF_WORK)/pin_moved.lef $(HANDOFF_DIR)/slice_encoder.lef \
	  || { echo "FAIL LEF check: a copy with pix_valid changed passes"; exit 1; }
	@sum=$$(sha256sum < $(HANDOFF_DIR)/slice_encoder.lef | cut -d' ' -f1); \
	  test "$$sum" = "$(HANDOFF_LEF_REFERENCE)" \
	  && echo "PASS LEF check: the abstract is release 1.3's, $$(echo $$sum | cut -c1-12), and a copy with pix_valid changed fails" \
	  || { echo "FAIL LEF check: the abstract ($$(echo $$sum | cut -c1-12)) differs from release 1.3's ($$(echo $(HANDOFF_LEF_REFERENCE) | cut -c1-12))"; exit 1; }
