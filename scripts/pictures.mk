# ---------------------------------------------------------------------------
# pictures.mk : README pictures of the routed block
# ---------------------------------------------------------------------------

PYTHON_EXE    ?= python3
PICTURE_DIR   := $(BUILD)/pictures
UNIT_PICTURE   = $(PYTHON_EXE) flow/unit_picture.py $(if $(HIERARCHY_PREFIX),--prefix $(HIERARCHY_PREFIX))
PICTURE_LEFS   = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
LAYOUT_WIDTH  := 600

.PHONY: pictures pictures-fault
pictures: $(RUNS_DIR)/layout.png $(RUNS_DIR)/clock_tree.png
	@ls -l $^

# ---------------------------------------------------------------- units
$(RUNS_DIR)/layout.png: $(FINAL_DEF) flow/unit_picture.py
	@mkdir -p $(RUNS_DIR)
	@$(UNIT_PICTURE) --def $(FINAL_DEF) --out $@ --width $(LAYOUT_WIDTH) $(PICTURE_LEFS)

# ---------------------------------------------------------------- clock tree
# The clock picture is drawn from the DEF, which its rule does not list.
$(CLOCK_PNG): $(FINAL_DEF)

$(RUNS_DIR)/clock_tree.png: $(CLOCK_PNG)
	@mkdir -p $(RUNS_DIR)
	@cp $< $@

# ---------------------------------------------------------------- fault cases
# A unit renamed in the DEF, an empty DEF and a missing LEF must each stop the picture.
pictures-fault: $(FINAL_DEF)
	@mkdir -p $(PICTURE_DIR)/faults
	@rm -f $(PICTURE_DIR)/faults/*.png
	@sed 's/u_tile_prefetcher\./u_tile_fetcher./g' $(FINAL_DEF) > $(PICTURE_DIR)/faults/renamed_unit.def
	@if cmp -s $(FINAL_DEF) $(PICTURE_DIR)/faults/renamed_unit.def; then \
	  echo "pictures-fault: the renamed unit changed nothing"; exit 1; fi
	@if $(UNIT_PICTURE) --def $(PICTURE_DIR)/faults/renamed_unit.def --out $(PICTURE_DIR)/faults/renamed_unit.png \
	  $(PICTURE_LEFS) > $(PICTURE_DIR)/faults/renamed_unit.log; then \
	  echo "pictures-fault: the renamed unit passed"; exit 1; fi
	@grep -E "^unit-picture: FAIL|u_tile_fetcher" $(PICTURE_DIR)/faults/renamed_unit.log
	@grep -qE "^ +u_tile_fetcher +[0-9]+$$" $(PICTURE_DIR)/faults/renamed_unit.log
	@grep -qE "^unit-picture: FAIL, [0-9]+ cells of no known unit" $(PICTURE_DIR)/faults/renamed_unit.log
	@rm $(PICTURE_DIR)/faults/renamed_unit.def
	@echo "pictures-fault: the renamed unit is caught"
	@: > $(PICTURE_DIR)/faults/empty.def
	@if $(UNIT_PICTURE) --def $(PICTURE_DIR)/faults/empty.def --out $(PICTURE_DIR)/faults/empty.png \
	  $(PICTURE_LEFS) > $(PICTURE_DIR)/faults/empty.log; then \
	  echo "pictures-fault: the empty DEF passed"; exit 1; fi
	@grep "^unit-picture: FAIL, .*empty.def is empty$$" $(PICTURE_DIR)/faults/empty.log
	@echo "pictures-fault: the empty DEF is caught"
	@if $(UNIT_PICTURE) --def $(FINAL_DEF) --out $(PICTURE_DIR)/faults/missing_lef.png \
	  $(PICTURE_LEFS) $(PICTURE_DIR)/faults/missing.lef > $(PICTURE_DIR)/faults/missing_lef.log; then \
	  echo "pictures-fault: the missing LEF passed"; exit 1; fi
	@grep "^unit-picture: FAIL, cannot read .*missing.lef" $(PICTURE_DIR)/faults/missing_lef.log
	@echo "pictures-fault: the missing LEF is caught"
	@test ! -e $(PICTURE_DIR)/faults/renamed_unit.png -a ! -e $(PICTURE_DIR)/faults/empty.png \
	  -a ! -e $(PICTURE_DIR)/faults/missing_lef.png || { echo "pictures-fault: a failed case wrote a picture"; exit 1; }
