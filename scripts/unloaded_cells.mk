# placed cells that drive nothing, on a written layout (flow/unloaded_cells.tcl,
# which the final report stage also runs)

UNLOADED_CELLS_DEF ?= $(ROUTE_DIR)/final.def
UNLOADED_CELLS_LOG := $(BUILD)/reports/unloaded_cells.log

.PHONY: unloaded-cells
unloaded-cells: $(UNLOADED_CELLS_DEF)
	@mkdir -p $(dir $(UNLOADED_CELLS_LOG))
	@LEFS='$(LEFS)' DEF=$< SPARE_PREFIX='$(SPARE_PREFIX)' $(TIMER) scripts/unloaded_cells.tcl > $(UNLOADED_CELLS_LOG) 2>&1; status=$$?; \
	  grep -h "^\[ERROR FLW-099\|^unloaded cells" $(UNLOADED_CELLS_LOG) || tail -5 $(UNLOADED_CELLS_LOG); \
	  test $$status -eq 0 && grep -q "^unloaded cells: none" $(UNLOADED_CELLS_LOG)
