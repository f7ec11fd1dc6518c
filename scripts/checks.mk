# ---------------------------------------------------------------------------
# checks.mk : the project's own checks of the layout
# ---------------------------------------------------------------------------

FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --config $(FLOW_CONFIG)
FLOORPLAN_LEFS   = $(CELL_LEFS) $(MACRO_LEFS)
FAULT_DIR        = $(FLOW_DIR)/tests

.PHONY: check-floorplan check-floorplan-fault early
check-floorplan: $(FLOW_DIR)/7_place.odb
	@$(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/2_floorplan.def --placed $(FLOW_DIR)/7_place.def $(FLOORPLAN_LEFS)

# The checker must reject a placed design with one south bank turned R0, which points its read
# data away from the select band.
check-floorplan-fault: $(FLOW_DIR)/7_place.odb
	@mkdir -p $(FAULT_DIR)
	@sed -f tests/cases/bank_turned.sed $(FLOW_DIR)/7_place.def > $(FAULT_DIR)/bank_turned.def
	@if cmp -s $(FLOW_DIR)/7_place.def $(FAULT_DIR)/bank_turned.def; then \
	  echo "check-floorplan-fault: the case changed nothing"; exit 1; fi
	@if $(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/2_floorplan.def --placed $(FAULT_DIR)/bank_turned.def \
	  $(FLOORPLAN_LEFS) > $(FAULT_DIR)/bank_turned.log; then \
	  echo "check-floorplan-fault: the turned bank passed"; exit 1; fi
	@grep "^MISS" $(FAULT_DIR)/bank_turned.log
	@grep -q "^MISS  bank r2 c1 stands R0, planned MX" $(FAULT_DIR)/bank_turned.log
	@echo "check-floorplan-fault: the turned bank is caught"

early: $(FLOW_DIR)/7_place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/7_place.def
