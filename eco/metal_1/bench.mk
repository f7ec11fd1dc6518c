# ---------------------------------------------------------------------------
# bench.mk : patched testbench at five and six lanes, fault cases
# ---------------------------------------------------------------------------

# The released level's file lists, taken into the patched copy
RELEASED_JSON    := $(if $(filter islander_eis,$(DESIGN)),design.json,designs/$(DESIGN).json)
released_json     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))')
RELEASED_RTL     := $(call released_json,$(RELEASED_JSON),["files"])
RELEASED_DEFINES := $(call released_json,$(RELEASED_JSON),["bench"].get("defines") or [])
PATCHED_RTL      := $(addprefix $(ECO_SOURCE)/,$(RELEASED_RTL))
PATCHED_TB       := $(addprefix $(ECO_SOURCE)/,$(call released_json,$(RELEASED_JSON),["bench"]["files"]))

# bench_runs(BINARY, FOLDER, RUNS): each run's FIGURE lines, time and last line
define bench_runs
	@failed=0; \
	for run in $(3); do \
	  args="+test=$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $(2)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v "^- " $(2)/$$run.log | tail -n 1); \
	  grep -h "^FIGURE" $(2)/$$run.log; \
	  printf "%-16s %6.1f s  %s\n" $$run $$seconds "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
endef

# ---------------------------------------------------------------- five and six lanes
# The base block at LANES 5 and 6 (FR-1), on the cases of tests/cases/l5 and l6
LANES_BASE_RTL := $(addprefix $(ECO_SOURCE)/,$(call released_json,design.json,["files"]))
LANES_RUNS     := registers workload abort warm

.PHONY: bench-l5 bench-l6 bench-lanes

$(BUILD)/bench_l%/build/$(BENCH_TOP): $(ECO_SOURCE)/.patched $(BENCH_CELLS) $(LANES_BASE_RTL) $(PATCHED_TB)
	@mkdir -p $(BUILD)/bench_l$*/build
	@$(call sim_build,$(BENCH_TOP),$(BUILD)/bench_l$*/build,$(BENCH_CELLS) $(LANES_BASE_RTL) $(PATCHED_TB),BENCH_LANES=$*) \
	  > $(BUILD)/bench_l$*/build.log 2>&1 || { tail -30 $(BUILD)/bench_l$*/build.log; exit 1; }

bench-l5 bench-l6: bench-l%: $(BUILD)/bench_l%/build/$(BENCH_TOP)
	$(call bench_runs,$<,$(BUILD)/bench_l$*,$(LANES_RUNS))

bench-lanes: bench-l5 bench-l6

# ---------------------------------------------------------------- reset entry
# The patched bench on the released RTL, whose AR, R, AW and W ports still
# take transfers at E3, must fail the clk_reset run on the reset-entry check.
ENTRY_FAULT_DIR := $(BUILD)/tests/reset_entry

.PHONY: reset-entry-fault

$(ENTRY_FAULT_DIR)/build/$(BENCH_TOP): $(ECO_SOURCE)/.patched $(BENCH_CELLS) $(RELEASED_RTL) $(PATCHED_TB)
	@mkdir -p $(ENTRY_FAULT_DIR)/build
	@$(call sim_build,$(BENCH_TOP),$(ENTRY_FAULT_DIR)/build,$(BENCH_CELLS) $(RELEASED_RTL) $(PATCHED_TB),$(RELEASED_DEFINES)) \
	  > $(ENTRY_FAULT_DIR)/build.log 2>&1 || { tail -30 $(ENTRY_FAULT_DIR)/build.log; exit 1; }

reset-entry-fault: $(ENTRY_FAULT_DIR)/build/$(BENCH_TOP)
	@$< +test=clk_reset +period_ns=$(BENCH_PERIOD) > $(ENTRY_FAULT_DIR)/clk_reset.log 2>&1; \
	  last=$$(grep -v "^- " $(ENTRY_FAULT_DIR)/clk_reset.log | tail -n 1); \
	  echo "reset-entry-fault: clk_reset ends with $$last"; \
	  [ "$$last" = "BENCH FAIL" ] || exit 1
	@grep "^ERROR .* clk_reset: reset entry: .* transfer at the clk edge" $(ENTRY_FAULT_DIR)/clk_reset.log \
	  || { echo "reset-entry-fault: the run failed for another reason"; exit 1; }
	@if grep -q "reset entry: not reached" $(ENTRY_FAULT_DIR)/clk_reset.log; then \
	  echo "reset-entry-fault: the reset met idle ports"; exit 1; fi
	@echo "reset-entry-fault: the released RTL's transfers in reset are caught"

# ---------------------------------------------------------------- case data at five and six lanes
.PHONY: cases-check-l5 cases-check-l6

cases-check-l5: CASES_LANES := 5
cases-check-l6: CASES_LANES := 6
cases-check-l5 cases-check-l6: cases-check-l%:
	$(call cases_compare,$(BENCH_DIR)/cases_l$*,tests/cases/l$*)

# ---------------------------------------------------------------- held writes
# Read beats slowed to one in 300 cycles while the writes of more/window_row128 are
# held keep the reads going past the 40,000-cycle limit of the held-writes loop, which
# must fail.
HELD_FAULT_DIR := $(BUILD)/tests/held_writes
HELD_FAULT_TB  := $(filter-out %/islander_eis_tb.sv,$(PATCHED_TB)) $(HELD_FAULT_DIR)/islander_eis_tb.sv

.PHONY: held-writes-fault

$(HELD_FAULT_DIR)/islander_eis_tb.sv: $(ECO_SOURCE)/.patched tests/cases/held_writes_slow_reads.sed
	@mkdir -p $(HELD_FAULT_DIR)
	@sed -f tests/cases/held_writes_slow_reads.sed $(ECO_SOURCE)/tb/islander_eis_tb.sv > $@.new
	@if cmp -s $(ECO_SOURCE)/tb/islander_eis_tb.sv $@.new; then \
	  echo "held-writes-fault: the case changed nothing"; exit 1; fi
	@mv $@.new $@

$(HELD_FAULT_DIR)/build/$(BENCH_TOP): $(HELD_FAULT_TB) $(PATCHED_RTL) $(BENCH_CELLS)
	@mkdir -p $(HELD_FAULT_DIR)/build
	@$(call sim_build,$(BENCH_TOP),$(HELD_FAULT_DIR)/build,$(BENCH_CELLS) $(PATCHED_RTL) $(HELD_FAULT_TB),$(RELEASED_DEFINES)) \
	  > $(HELD_FAULT_DIR)/build.log 2>&1 || { tail -30 $(HELD_FAULT_DIR)/build.log; exit 1; }

held-writes-fault: $(HELD_FAULT_DIR)/build/$(BENCH_TOP)
	@$< +test=stress +seed=1 +period_ns=$(BENCH_PERIOD) > $(HELD_FAULT_DIR)/stress.log 2>&1; \
	  last=$$(grep -v "^- " $(HELD_FAULT_DIR)/stress.log | tail -n 1); \
	  echo "held-writes-fault: stress ends with $$last"; \
	  [ "$$last" = "BENCH FAIL" ] || exit 1
	@grep "^ERROR .* stress: .*: not reached, reads went on for 40000 cycles of held writes" $(HELD_FAULT_DIR)/stress.log \
	  || { echo "held-writes-fault: the loop did not fail on its limit"; exit 1; }
	@if grep "^ERROR" $(HELD_FAULT_DIR)/stress.log | grep -v ": not reached, reads went on for 40000 cycles"; then \
	  echo "held-writes-fault: the run failed for another reason too"; exit 1; fi
	@echo "held-writes-fault: reads past the loop's limit are caught"

# ---------------------------------------------------------------- ring reset
# Ring resets sent before the pass has reached the AXI ports meet no transfer
# at the clk ports, which the ring_reset run must report.
RING_FAULT_DIR := $(BUILD)/tests/ring_reset
RING_FAULT_TB  := $(filter-out %/islander_eis_tb.sv,$(PATCHED_TB)) $(RING_FAULT_DIR)/islander_eis_tb.sv

.PHONY: ring-reset-fault

$(RING_FAULT_DIR)/islander_eis_tb.sv: $(ECO_SOURCE)/.patched tests/cases/ring_reset_before_traffic.sed
	@mkdir -p $(RING_FAULT_DIR)
	@sed -f tests/cases/ring_reset_before_traffic.sed $(ECO_SOURCE)/tb/islander_eis_tb.sv > $@.new
	@if cmp -s $(ECO_SOURCE)/tb/islander_eis_tb.sv $@.new; then \
	  echo "ring-reset-fault: the case changed nothing"; exit 1; fi
	@mv $@.new $@

$(RING_FAULT_DIR)/build/$(BENCH_TOP): $(RING_FAULT_TB) $(PATCHED_RTL) $(BENCH_CELLS)
	@mkdir -p $(RING_FAULT_DIR)/build
	@$(call sim_build,$(BENCH_TOP),$(RING_FAULT_DIR)/build,$(BENCH_CELLS) $(PATCHED_RTL) $(RING_FAULT_TB),$(RELEASED_DEFINES)) \
	  > $(RING_FAULT_DIR)/build.log 2>&1 || { tail -30 $(RING_FAULT_DIR)/build.log; exit 1; }

ring-reset-fault: $(RING_FAULT_DIR)/build/$(BENCH_TOP)
	@$< +test=ring_reset +period_ns=$(BENCH_PERIOD) > $(RING_FAULT_DIR)/ring_reset.log 2>&1; \
	  last=$$(grep -v "^- " $(RING_FAULT_DIR)/ring_reset.log | tail -n 1); \
	  echo "ring-reset-fault: ring_reset ends with $$last"; \
	  [ "$$last" = "BENCH FAIL" ] || exit 1
	@grep "^ERROR .* ring_reset: ring reset: the clk ports took no transfer" $(RING_FAULT_DIR)/ring_reset.log \
	  || { echo "ring-reset-fault: the run failed for another reason"; exit 1; }
	@echo "ring-reset-fault: ring resets without traffic at the clk ports are caught"

# ---------------------------------------------------------------- stager copy
# The assertion on the tile cache's copy of the stager's count, compared one cycle too early,
# must fail the five-lane workload run.
STAGER_FAULT_DIR := $(BUILD)/tests/stager_copy
STAGER_FAULT_TOP := $(STAGER_FAULT_DIR)/islander_eis.sv
STAGER_FAULT_RTL := $(filter-out %/islander_eis.sv,$(LANES_BASE_RTL)) $(STAGER_FAULT_TOP)

.PHONY: stager-copy-fault

$(STAGER_FAULT_TOP): $(ECO_SOURCE)/.patched
	@mkdir -p $(STAGER_FAULT_DIR)
	@sed 's/g_stager_room.occupancy, 6))/g_stager_room.occupancy, 5))/' $(ECO_SOURCE)/rtl/islander_eis.sv > $@.new
	@if cmp -s $(ECO_SOURCE)/rtl/islander_eis.sv $@.new; then \
	  echo "stager-copy-fault: the case changed nothing"; exit 1; fi
	@mv $@.new $@

$(STAGER_FAULT_DIR)/build/$(BENCH_TOP): $(STAGER_FAULT_RTL) $(PATCHED_TB) $(BENCH_CELLS)
	@mkdir -p $(STAGER_FAULT_DIR)/build
	@$(call sim_build,$(BENCH_TOP),$(STAGER_FAULT_DIR)/build,$(BENCH_CELLS) $(STAGER_FAULT_RTL) $(PATCHED_TB),BENCH_LANES=5) \
	  > $(STAGER_FAULT_DIR)/build.log 2>&1 || { tail -30 $(STAGER_FAULT_DIR)/build.log; exit 1; }

stager-copy-fault: $(STAGER_FAULT_DIR)/build/$(BENCH_TOP)
	@$< +test=workload +period_ns=$(BENCH_PERIOD) > $(STAGER_FAULT_DIR)/workload.log 2>&1; \
	  status=$$?; last=$$(grep -v "^- " $(STAGER_FAULT_DIR)/workload.log | tail -n 1); \
	  echo "stager-copy-fault: workload ends with status $$status, $$last"; \
	  [ $$status != 0 ] || [ "$$last" = "BENCH FAIL" ] || exit 1
	@grep "Assertion failed in .*g_stager_check.stager_copy_ahead" $(STAGER_FAULT_DIR)/workload.log \
	  || { echo "stager-copy-fault: the run failed for another reason"; exit 1; }
	@echo "stager-copy-fault: a copy one cycle off is caught"
