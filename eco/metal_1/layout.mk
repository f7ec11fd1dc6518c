# ---------------------------------------------------------------------------
# layout.mk : clock spacing check and fault of metal revision 1
# ---------------------------------------------------------------------------

.PHONY: metal-clock-spacing metal-clock-spacing-fault

# ---------------------------------------------------------------- clock spacing
# The stage measures the spacing in its write step and stops on a shortfall. This target reads the
# stage's report again for the run record.
METAL_SPACING_REPORT := $(FLOW_DIR)/reports/$(FINAL_STAGE)_clock_spacing.txt

metal-clock-spacing:
	@test -s $(METAL_SPACING_REPORT) || { echo "metal-clock-spacing: $(METAL_SPACING_REPORT) is missing or empty"; exit 1; }
	@cat $(METAL_SPACING_REPORT)
	@grep -q "^clock .* least " $(METAL_SPACING_REPORT) \
	  || { echo "metal-clock-spacing: no spacing measured in $(METAL_SPACING_REPORT)"; exit 1; }
	@if grep -q "^under " $(METAL_SPACING_REPORT); then \
	  echo "metal-clock-spacing: FAIL, $$(grep -c '^under ' $(METAL_SPACING_REPORT)) new shapes under a clock rule"; exit 1; fi
	@echo "metal-clock-spacing: PASS, every new wire keeps its clock net's spacing"

# ---------------------------------------------------------------- fault case
# Nets beside the clock trunk are routed again from the level's released DEF, once without the
# keep-outs, where the stage must stop on the spacing, and once with them, where it must pass.
# The runs leave the ECO level out, so that the case takes a stage of its own.
METAL_SPACING_CASE  := tests/cases/metal_clock_trunk$(CASE_LEVEL).tcl
METAL_SPACING_START ?= $(if $(METAL_START),$(METAL_START),$(FINAL_DEF))
METAL_SPACING_DIR   := $(BUILD)/metal_spacing_fault
METAL_SPACING_STAGE := 12_spacing

# metal_spacing_make(RUN): the stage on the case in its own build folder
metal_spacing_make = $(MAKE) --no-print-directory ECO= DESIGN=$(DESIGN) BUILD=$(METAL_SPACING_DIR)/$(1) \
	FINAL_STAGE=$(METAL_SPACING_STAGE) METAL_START=$(METAL_SPACING_START) METAL_REWIRING=$(METAL_SPACING_CASE) \
	THREADS=$(THREADS) $(METAL_SPACING_DIR)/$(1)/flow/$(METAL_SPACING_STAGE).odb

metal-clock-spacing-fault:
	@test -f $(METAL_SPACING_CASE) || { echo "metal-clock-spacing-fault: no case $(METAL_SPACING_CASE)"; exit 1; }
	@test -f $(METAL_SPACING_START) || { echo "metal-clock-spacing-fault: no start $(METAL_SPACING_START)"; exit 1; }
	@rm -rf $(METAL_SPACING_DIR)
	@mkdir -p $(METAL_SPACING_DIR)
	@if METAL_CLOCK_KEEPOUT=off $(call metal_spacing_make,open) > $(METAL_SPACING_DIR)/open.log 2>&1; then \
	  echo "metal-clock-spacing-fault: the wires beside the trunk passed without keep-outs"; exit 1; fi
	@grep -q "^metal: clock keep-outs left out" $(METAL_SPACING_DIR)/open/flow/logs/$(METAL_SPACING_STAGE)_route.log \
	  || { tail -5 $(METAL_SPACING_DIR)/open.log; echo "metal-clock-spacing-fault: the open run stopped before routing"; exit 1; }
	@grep "metal: clock spacing FAIL" $(METAL_SPACING_DIR)/open/flow/logs/$(METAL_SPACING_STAGE)_write.log \
	  || { tail -5 $(METAL_SPACING_DIR)/open.log; echo "metal-clock-spacing-fault: the open run stopped for another reason"; exit 1; }
	@grep "^under " $(METAL_SPACING_DIR)/open/flow/reports/$(METAL_SPACING_STAGE)_clock_spacing.txt
	@$(call metal_spacing_make,kept) > $(METAL_SPACING_DIR)/kept.log 2>&1 \
	  || { tail -5 $(METAL_SPACING_DIR)/kept.log; echo "metal-clock-spacing-fault: the case fails with the keep-outs too"; exit 1; }
	@grep "^metal: clock spacing PASS" $(METAL_SPACING_DIR)/kept/flow/logs/$(METAL_SPACING_STAGE)_write.log \
	  || { echo "metal-clock-spacing-fault: the run with keep-outs gave no spacing verdict"; exit 1; }
	@grep "clock_trunk  least" $(METAL_SPACING_DIR)/kept/flow/reports/$(METAL_SPACING_STAGE)_clock_spacing.txt
	@echo "metal-clock-spacing-fault: the wires beside the trunk are caught, and the keep-outs clear them"
