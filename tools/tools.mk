# ---------------------------------------------------------------------------
# tools.mk : tool commands and the rules that run them
# ---------------------------------------------------------------------------

SYNTH   := gatesyn
PNR     := laypnr -no_init -exit
EQCHECK := eqcheck

# Layout steps source their tool's own commands from here by name (flow/setup.tcl, run_hook).
export FLOW_HOOKS := tools/hooks

# ---------------------------------------------------------------- synthesis
SYNTH_DIR := $(BUILD)/flow/synth

$(SYNTH_DIR)/$(DESIGN).v: $(BUILD)/flow/synth.sha256
	@echo synth
	@mkdir -p $(SYNTH_DIR)
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# ---------------------------------------------------------------- equivalence
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down. scan_en is held at 0 and the scan outputs, tied low
# in the RTL, are left out of both sides. Two clocks need control_rule off.
EQUIV_DIR := $(BUILD)/flow/equiv

.PHONY: equivalence
equivalence: $(BUILD)/flow/7_place_equiv.v
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/inputs
	@$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS) $(MACRO_SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@cp $(BUILD)/flow/7_place_equiv.v $(EQUIV_DIR)/inputs/placed.v
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/inputs/hints
	@libs=$$(printf "'%s', " $(SLOW_LIBS) $(MACRO_SLOW_LIBS)); \
	 { echo "input_paths:"; \
	   echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	   echo "  - ['inputs/placed.v', 'inputs/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files: [$${libs%, }]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [clk, ring_clk]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "hints: ['inputs/hints']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 1500"; \
	   echo "report_json: report.json"; } > $(EQUIV_DIR)/job.yaml
	@cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -3 eqcheck.log; exit $$status
