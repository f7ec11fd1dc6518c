# ---------------------------------------------------------------------------
# front_gate.mk : front clock gate bench on the RTL and its fault case
# ---------------------------------------------------------------------------

FRONT_GATE_DIR   := $(BUILD)/front_gate
FRONT_GATE_BENCH := tb/bench_clocks.sv tb/axi_memory.sv tb/ring_master.sv tb/front_gate_tb.sv

.PHONY: front-gate front-gate-fault

# front_gate_run(NAME, RTL FILES): builds and runs the bench into FRONT_GATE_DIR/NAME. A run
# passes on FRONT GATE PASS with exit 0; a build that fails stops the target.
define front_gate_run
	@rm -rf $(FRONT_GATE_DIR)/$(1)/build
	@mkdir -p $(FRONT_GATE_DIR)/$(1)
	@$(call sim_build,front_gate_tb,$(FRONT_GATE_DIR)/$(1)/build,$(BENCH_CELLS) $(2) $(FRONT_GATE_BENCH),$(BENCH_DEFINES)) \
	  > $(FRONT_GATE_DIR)/$(1)/build.log 2>&1 || { tail -20 $(FRONT_GATE_DIR)/$(1)/build.log; exit 1; }
	@rm -f $(FRONT_GATE_DIR)/$(1)/pass
	@$(FRONT_GATE_DIR)/$(1)/build/front_gate_tb +period_ns=$(BENCH_PERIOD) > $(FRONT_GATE_DIR)/$(1)/run.log 2>&1; \
	  status=$$?; \
	  grep -E "^(front clock|MISS)" $(FRONT_GATE_DIR)/$(1)/run.log; \
	  last=$$(grep "^FRONT GATE " $(FRONT_GATE_DIR)/$(1)/run.log | tail -1); \
	  echo "front-gate $(1): $${last:-no verdict}, exit $$status"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "FRONT GATE PASS" ]; then touch $(FRONT_GATE_DIR)/$(1)/pass; fi
endef

front-gate: $(BENCH_TIE_CELLS)
	$(call front_gate_run,rtl,$(BENCH_RTL))
	@test -f $(FRONT_GATE_DIR)/rtl/pass

# The front gate's enable tied high in a copy of the RTL must fail both idle checks, and only those.
FRONT_GATE_COPY := $(FRONT_GATE_DIR)/stuck_open/rtl

front-gate-fault: $(BENCH_TIE_CELLS)
	@rm -rf $(FRONT_GATE_COPY)
	@mkdir -p $(FRONT_GATE_COPY)
	@cp $(BENCH_RTL) $(FRONT_GATE_COPY)/
	@sed -i -f tests/cases/front_gate_stuck_open.sed $(FRONT_GATE_COPY)/islander_eis.sv
	@if cmp -s rtl/islander_eis.sv $(FRONT_GATE_COPY)/islander_eis.sv; then \
	  echo "front-gate-fault: the case changed nothing"; exit 1; fi
	$(call front_gate_run,stuck_open,$(addprefix $(FRONT_GATE_COPY)/,$(notdir $(BENCH_RTL))))
	@if test -f $(FRONT_GATE_DIR)/stuck_open/pass; then \
	  echo "front-gate-fault: the gate stuck open passed"; exit 1; fi
	@grep -q "^FRONT GATE FAIL" $(FRONT_GATE_DIR)/stuck_open/run.log \
	  || { echo "front-gate-fault: the bench gave no verdict"; exit 1; }
	@grep -q "^MISS  front clock idle after reset: rose in" $(FRONT_GATE_DIR)/stuck_open/run.log \
	  && grep -q "^MISS  front clock idle after the frame: rose in" $(FRONT_GATE_DIR)/stuck_open/run.log \
	  || { echo "front-gate-fault: the idle checks did not fail"; exit 1; }
	@if grep "^MISS" $(FRONT_GATE_DIR)/stuck_open/run.log | grep -qv "^MISS  front clock idle"; then \
	  echo "front-gate-fault: the bench failed for another reason too"; exit 1; fi
	@echo "front-gate-fault: the gate stuck open is caught"
