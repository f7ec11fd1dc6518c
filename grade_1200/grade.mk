# ---------------------------------------------------------------------------
# grade.mk : checks and settings of the 1.2 GHz grade
# ---------------------------------------------------------------------------

# The grade keeps the base's slot, so its pins are compared with the base's abstract of release 1.3.
PINS_REFERENCE := views/release_1_3/islander_eis.lef
PINS_CHECK      = python3 scripts/check_pins.py --reference $(PINS_REFERENCE) --abstract-macro $(DESIGN)

# The bench runs at the grade's clock, and the benches beside it come from the patched copy.
GRADE_PERIOD     := 0.833
BENCH_PERIOD     := $(GRADE_PERIOD)
FRONT_GATE_BENCH := $(addprefix $(ECO_SOURCE)/tb/,bench_clocks.sv axi_memory.sv ring_master.sv front_gate_tb.sv)
OWN_RESET_FILES   = $(BENCH_CELLS) $(BENCH_RTL) $(ECO_SOURCE)/tb/bench_clocks.sv $(ECO_SOURCE)/tb/reset_four_state_tb.sv
OWN_SCAN_BENCH   := $(ECO_SOURCE)/tb/scan_shift_tb.sv

front-gate front-gate-fault reset-four-state reset-four-state-fault scan-shift scan-shift-fault: $(ECO_SOURCE)/.patched

# ---------------------------------------------------------------- reset entry
# The grade's RTL with wr_axi_wvalid taken from the packer without the rst gate must fail the
# clk_reset run on the reset-entry check. The run's reset meets a burst half sent, so an ungated W
# or AW port takes a transfer at the third edge, while an ungated AR or R port takes none there.
GRADE_ENTRY_PORT := wr_axi_wvalid
GRADE_ENTRY_DIR  := $(BUILD)/tests/reset_entry
GRADE_ENTRY_TOP := $(GRADE_ENTRY_DIR)/islander_eis.sv
GRADE_ENTRY_RTL := $(filter-out %/islander_eis.sv,$(BENCH_RTL)) $(GRADE_ENTRY_TOP)

.PHONY: reset-entry-fault

$(GRADE_ENTRY_TOP): $(ECO_SOURCE)/.patched
	@mkdir -p $(GRADE_ENTRY_DIR)
	@sed 's/^  assign $(GRADE_ENTRY_PORT) \( *\)= \(.*\) & ~rst;$$/  assign $(GRADE_ENTRY_PORT) \1= \2;/' \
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
	@grep "^ERROR .* clk_reset: reset entry: W transfer at the clk edge" $(GRADE_ENTRY_DIR)/clk_reset.log \
	  || { echo "reset-entry-fault: the run failed for another reason"; exit 1; }
	@if grep "^ERROR" $(GRADE_ENTRY_DIR)/clk_reset.log | grep -v "reset entry: W transfer"; then \
	  echo "reset-entry-fault: the run failed for another reason too"; exit 1; fi
	@echo "reset-entry-fault: the ungated wr_axi_wvalid is caught"

# ---------------------------------------------------------------- sign-off and CI
GRADE_SCRIPTS := reset-entry-fault $(GRADE_BENCH_SCRIPTS)
GRADE_CI      := reset-entry-fault $(GRADE_BENCH_CI)

# ---------------------------------------------------------------- wider SoC grid
# One IR run on the widest grid pitch that the integration notes give, each rail at its own worst
# phase: the last crossing of a net one pitch and 0.8 um below the north end of the M7 straps
# (169.299 um), as on the 20 um grid of the sign-off configuration.
WIDE_PITCH  := 25
WIDE_OFFSET := 18.51
WIDE_DIR    := $(BUILD)/power/pitch_$(WIDE_PITCH)
WIDE_CONFIG := $(WIDE_DIR)/$(DESIGN).toml

.PHONY: ir-wide-grid

ir-wide-grid: $(FINAL_DEF)
	@mkdir -p $(WIDE_DIR)
	@$(MAKE) --no-print-directory soc-feed-points SOC_M8_PITCH=$(WIDE_PITCH) SOC_M8_OFFSET=$(WIDE_OFFSET) \
	  SOC_GRID_FILE=$(WIDE_DIR)/$(DESIGN).soc_grid.toml
	@sed 's|"$(SOC_GRID_FILE)"|"$(WIDE_DIR)/$(DESIGN).soc_grid.toml"|' $(SIGNOFF_CONFIG) > $(WIDE_CONFIG)
	@if cmp -s $(SIGNOFF_CONFIG) $(WIDE_CONFIG); then echo "ir-wide-grid: the configuration kept the 20 um grid"; exit 1; fi
	signoff run $(WIDE_CONFIG) --only ir --out $(BUILD)/signoff/ir_pitch_$(WIDE_PITCH) -j $(SIGNOFF_JOBS)
