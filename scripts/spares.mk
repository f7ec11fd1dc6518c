# ---------------------------------------------------------------------------
# spares.mk : spare cell and revision cell checks of the layout
# ---------------------------------------------------------------------------

SPARE_CHECK    = python3 scripts/spare_cells.py --lef $(OWN_LEFS) --config $(FLOW_CONFIG)
# At an ECO level the spares that its metal-only stage and those of the revisions before it rewired
# are in use.
SPARE_USED     = $(if $(ECO),--used $(FLOW_DIR)/$(FINAL_STAGE)_changes.txt) \
                 $(if $(ECO_PREVIOUS),--used $(FROZEN_FLOW_DIR)/$(FROZEN_STAGE)_changes.txt)
REVISION_CHECK = python3 scripts/revision_cells.py --lef $(OWN_LEFS) --config $(FLOW_CONFIG)

.PHONY: spare-cells spare-cells-fault revision-cells revision-cells-fault

# ---------------------------------------------------------------- spare cells
spare-cells:
	@mkdir -p $(OWN_DIR)
	@$(SPARE_CHECK) --def $(OWN_DEF) --out $(OWN_DIR)/spare_cells.txt $(SPARE_USED)

# With every odd-numbered group gone, logic cells must lie beyond reach.
spare-cells-fault:
	@mkdir -p $(OWN_DIR)/faults
	@awk -f tests/cases/spare_thinned.awk $(OWN_DEF) $(OWN_DEF) > $(OWN_DIR)/faults/spare_thinned.def
	@if cmp -s $(OWN_DEF) $(OWN_DIR)/faults/spare_thinned.def; then \
	  echo "spare-cells-fault: the case changed nothing"; exit 1; fi
	@if $(SPARE_CHECK) --def $(OWN_DIR)/faults/spare_thinned.def > $(OWN_DIR)/faults/spare_thinned.log; then \
	  echo "spare-cells-fault: the thinned grid passed"; exit 1; fi
	@grep -q "^spare-cells: FAIL, [0-9]* logic cells beyond" $(OWN_DIR)/faults/spare_thinned.log \
	  || { tail -3 $(OWN_DIR)/faults/spare_thinned.log; echo "spare-cells-fault: failed for another reason"; exit 1; }
	@tail -1 $(OWN_DIR)/faults/spare_thinned.log
	@echo "spare-cells-fault: the thinned grid is caught"
ifneq ($(ECO),)
	@if $(SPARE_CHECK) --def $(METAL_START) $(SPARE_USED) > $(OWN_DIR)/faults/spare_unused.log; then \
	  echo "spare-cells-fault: the released block passed with the change's spares listed as used"; exit 1; fi
	@grep -q " is listed as used but keeps every input on " $(OWN_DIR)/faults/spare_unused.log \
	  || { tail -3 $(OWN_DIR)/faults/spare_unused.log; echo "spare-cells-fault: failed for another reason"; exit 1; }
	@echo "spare-cells-fault: spares listed as used but still tied are caught"
endif

# ---------------------------------------------------------------- revision cells
revision-cells:
	@$(REVISION_CHECK) --def $(OWN_DEF)

# A design without the high cell of bit 1 cannot take a metal-only change of that bit.
revision-cells-fault:
	@mkdir -p $(OWN_DIR)/faults
	@awk -f tests/cases/revision_high_deleted.awk $(OWN_DEF) $(OWN_DEF) > $(OWN_DIR)/faults/revision_high_deleted.def
	@if cmp -s $(OWN_DEF) $(OWN_DIR)/faults/revision_high_deleted.def; then \
	  echo "revision-cells-fault: the case changed nothing"; exit 1; fi
	@if $(REVISION_CHECK) --def $(OWN_DIR)/faults/revision_high_deleted.def \
	  > $(OWN_DIR)/faults/revision_high_deleted.log; then \
	  echo "revision-cells-fault: the missing cell passed"; exit 1; fi
	@grep -q "^MISS  bit 1 high cell is missing" $(OWN_DIR)/faults/revision_high_deleted.log \
	  || { tail -3 $(OWN_DIR)/faults/revision_high_deleted.log; echo "revision-cells-fault: failed for another reason"; exit 1; }
	@grep "^MISS" $(OWN_DIR)/faults/revision_high_deleted.log
	@echo "revision-cells-fault: the missing cell is caught"
