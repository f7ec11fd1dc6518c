# ---------------------------------------------------------------------------
# bench.mk : fault case of the abort race at the last write response
# ---------------------------------------------------------------------------

# The patched bench on the start level's RTL, whose packer keeps its completion flag behind the
# closed gate after an abort that meets the last write response, must fail the abort run on the
# race test and on nothing else. The grade's metal revision 1 takes the same case.
RACE_FAULT_DIR := $(BUILD)/tests/abort_race
RACE_FAULT_RTL := $(patsubst $(ECO_SOURCE)/%,$(FROZEN_BUILD)/src/%,$(BENCH_RTL))

.PHONY: abort-race-fault race-start-source

race-start-source:
	@$(MAKE) --no-print-directory patch DESIGN=$(DESIGN) ECO=$(ECO_PREVIOUS)

$(RACE_FAULT_RTL): race-start-source ;

$(RACE_FAULT_DIR)/build/$(BENCH_TOP): $(ECO_SOURCE)/.patched $(BENCH_CELLS) $(RACE_FAULT_RTL) $(BENCH_TB)
	@mkdir -p $(RACE_FAULT_DIR)/build
	@$(call sim_build,$(BENCH_TOP),$(RACE_FAULT_DIR)/build,$(BENCH_CELLS) $(RACE_FAULT_RTL) $(BENCH_TB),$(BENCH_DEFINES)) \
	  > $(RACE_FAULT_DIR)/build.log 2>&1 || { tail -30 $(RACE_FAULT_DIR)/build.log; exit 1; }

abort-race-fault: $(RACE_FAULT_DIR)/build/$(BENCH_TOP)
	@if cmp -s $(ECO_SOURCE)/rtl/output_packer.sv $(FROZEN_BUILD)/src/rtl/output_packer.sv; then \
	  echo "abort-race-fault: the start level's packer equals this level's"; exit 1; fi
	@$< +test=abort +period_ns=$(BENCH_PERIOD) > $(RACE_FAULT_DIR)/abort.log 2>&1; \
	  last=$$(grep -v "^- " $(RACE_FAULT_DIR)/abort.log | tail -n 1); \
	  echo "abort-race-fault: abort ends with $$last"; \
	  [ "$$last" = "BENCH FAIL" ] || exit 1
	@grep "^ERROR .* abort: abort race: " $(RACE_FAULT_DIR)/abort.log | head -3 \
	  || { echo "abort-race-fault: the run failed for another reason"; exit 1; }
	@if grep "^ERROR" $(RACE_FAULT_DIR)/abort.log | grep -v " abort: abort race: "; then \
	  echo "abort-race-fault: the run failed for another reason too"; exit 1; fi
	@echo "abort-race-fault: the start level's flag left behind the closed gate is caught"
