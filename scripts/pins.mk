# ---------------------------------------------------------------------------
# pins.mk : abstract pins and outline against release 1.3
# ---------------------------------------------------------------------------

# The SoC keeps the block's slot, so every release must hold release 1.3's pins, pin order and
# outline. PINS_ABSTRACT can name another abstract, such as a committed view.
PINS_DIR       ?= $(BUILD)/pins
PINS_ABSTRACT  ?= $(VIEWS_DIR)/$(DESIGN).lef
PINS_REFERENCE ?= views/release_1_3/$(DESIGN).lef
PINS_CHECK      = python3 scripts/check_pins.py --reference $(PINS_REFERENCE)

# The layout tool writes the abstract with the slow timing view.
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN)_slow.lib ;

.PHONY: pin-compare pin-compare-fault
pin-compare: $(PINS_ABSTRACT)
	@mkdir -p $(PINS_DIR)
	@$(PINS_CHECK) --abstract $(PINS_ABSTRACT) --out $(PINS_DIR)/compare.txt

# clk moved 9.6 um north along the west edge, past its neighbours, must be named both as moved
# and as out of order. The true abstract must not already fail on clk.
PINS_FAULTS := $(PINS_DIR)/faults

pin-compare-fault: $(PINS_ABSTRACT)
	@mkdir -p $(PINS_FAULTS)
	@rm -f $(PINS_FAULTS)/*
	@awk -f tests/cases/pin_moved.awk $(PINS_ABSTRACT) > $(PINS_FAULTS)/pin_moved.lef
	@if cmp -s $(PINS_ABSTRACT) $(PINS_FAULTS)/pin_moved.lef; then \
	  echo "pin-compare-fault: the case changed nothing"; exit 1; fi
	@$(PINS_CHECK) --abstract $(PINS_ABSTRACT) --out $(PINS_FAULTS)/true_abstract.txt > /dev/null || true
	@grep -q "^check-pins: " $(PINS_FAULTS)/true_abstract.txt
	@if grep -q "^MISS  clk " $(PINS_FAULTS)/true_abstract.txt; then \
	  echo "pin-compare-fault: the true abstract already fails on clk"; exit 1; fi
	@if $(PINS_CHECK) --abstract $(PINS_FAULTS)/pin_moved.lef --out $(PINS_FAULTS)/pin_moved.txt \
	  > $(PINS_FAULTS)/pin_moved.log; then \
	  echo "pin-compare-fault: the moved pin passed"; exit 1; fi
	@grep "^MISS  clk moved by (0, 9.6) um" $(PINS_FAULTS)/pin_moved.txt \
	  || { echo "pin-compare-fault: the moved pin is not named"; exit 1; }
	@grep "^MISS  clk is out of order on the west edge" $(PINS_FAULTS)/pin_moved.txt \
	  || { echo "pin-compare-fault: the pin order is not checked"; exit 1; }
	@echo "pin-compare-fault: the moved pin is caught"
