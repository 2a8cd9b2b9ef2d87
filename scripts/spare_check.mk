# spare cells of the floorplan's list unchanged in the final layout (scripts/spare_check)

SPARE_CHECK_DEF ?= $(ROUTE_DIR)/final.def
SPARE_LIST := $(FLOORPLAN_DIR)/spares.txt
SPARE_USED ?=

.PHONY: spare-check
spare-check: $(SPARE_CHECK_DEF)
	$(PYTHON) scripts/spare_check --list $(SPARE_LIST) --def $< $(foreach lef,$(LEFS),--lef $(lef)) --prefix '$(SPARE_PREFIX)' $(if $(SPARE_USED),--used $(SPARE_USED))
