# ---------------------------------------------------------------------------
# grade.mk : checks and settings of the 1.2 GHz grade
# ---------------------------------------------------------------------------

# The grade keeps the base's slot, so its pins are compared with the base's abstract of release 1.3.
PINS_REFERENCE := views/release_1_3/islander_eis.lef

# The bench runs at the grade's clock.
GRADE_PERIOD := 0.833

# ---------------------------------------------------------------- reset entry
# The grade's RTL with rd_axi_rready taken from the prefetcher without the rst gate must fail the
# clk_reset run on the reset-entry check.
GRADE_ENTRY_DIR := $(BUILD)/tests/reset_entry
GRADE_ENTRY_TOP := $(GRADE_ENTRY_DIR)/islander_eis.sv
GRADE_ENTRY_RTL := $(filter-out %/islander_eis.sv,$(BENCH_RTL)) $(GRADE_ENTRY_TOP)

.PHONY: reset-entry-fault

$(GRADE_ENTRY_TOP): $(ECO_SOURCE)/.patched
	@mkdir -p $(GRADE_ENTRY_DIR)
	@sed 's/^  assign rd_axi_rready  = prefetch_rready & ~rst;$$/  assign rd_axi_rready  = prefetch_rready;/' \
	  $(ECO_SOURCE)/rtl/islander_eis.sv > $@.new
	@if cmp -s $(ECO_SOURCE)/rtl/islander_eis.sv $@.new; then \
	  echo "reset-entry-fault: the case changed nothing"; exit 1; fi
	@mv $@.new $@

$(GRADE_ENTRY_DIR)/build/$(BENCH_TOP): $(GRADE_ENTRY_RTL) $(BENCH_TB) $(BENCH_CELLS)
	@mkdir -p $(GRADE_ENTRY_DIR)/build
	@$(call sim_build,$(BENCH_TOP),$(GRADE_ENTRY_DIR)/build,$(BENCH_CELLS) $(GRADE_ENTRY_RTL) $(BENCH_TB),$(BENCH_DEFINES)) \
	  > $(GRADE_ENTRY_DIR)/build.log 2>&1 || { tail -30 $(GRADE_ENTRY_DIR)/build.log; exit 1; }

reset-entry-fault: $(GRADE_ENTRY_DIR)/build/$(BENCH_TOP)
	@$< +test=clk_reset +period_ns=$(GRADE_PERIOD) > $(GRADE_ENTRY_DIR)/clk_reset.log 2>&1; \
	  last=$$(grep -v "^- " $(GRADE_ENTRY_DIR)/clk_reset.log | tail -n 1); \
	  echo "reset-entry-fault: clk_reset ends with $$last"; \
	  [ "$$last" = "BENCH FAIL" ] || exit 1
	@grep "^ERROR .* clk_reset: reset entry: R transfer at the clk edge" $(GRADE_ENTRY_DIR)/clk_reset.log \
	  || { echo "reset-entry-fault: the run failed for another reason"; exit 1; }
	@if grep "^ERROR" $(GRADE_ENTRY_DIR)/clk_reset.log | grep -v "reset entry: R transfer"; then \
	  echo "reset-entry-fault: the run failed for another reason too"; exit 1; fi
	@echo "reset-entry-fault: the ungated rd_axi_rready is caught"

# ---------------------------------------------------------------- sign-off and CI
GRADE_SCRIPTS := reset-entry-fault $(GRADE_BENCH_SCRIPTS)
GRADE_CI      := reset-entry-fault $(GRADE_BENCH_CI)
