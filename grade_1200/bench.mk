# ---------------------------------------------------------------------------
# bench.mk : fault cases of the grade's read issue check
# ---------------------------------------------------------------------------

# The grade's design file names its patched copy in the default build folder, so its RTL and
# bench are taken from the copy in this build's folder instead.
GRADE_LISTED_SOURCE := build/$(DESIGN)/src
GRADE_RTL           := $(patsubst $(GRADE_LISTED_SOURCE)/%,$(ECO_SOURCE)/%,$(BENCH_RTL))
GRADE_TB            := $(patsubst $(GRADE_LISTED_SOURCE)/%,$(ECO_SOURCE)/%,$(BENCH_TB))
GRADE_PERIOD        ?= 0.833

GRADE_BENCH_SCRIPTS := read-issue-fault read-issue-reach-fault locate-hold-fault
GRADE_BENCH_CI      := read-issue-fault read-issue-reach-fault locate-hold-fault

# ---------------------------------------------------------------- read issue
# Release 2.1's issue decision, which counts the AR and R handshakes of its own cycle, presents a
# new address with 63 or 64 reads outstanding at the decision. The workload run must fail on the
# read issue check alone.
ISSUE_FAULT_DIR    := $(BUILD)/tests/read_issue
ISSUE_FAULT_READER := $(ISSUE_FAULT_DIR)/source_reader.sv
ISSUE_FAULT_RTL    := $(filter-out %/source_reader.sv,$(GRADE_RTL)) $(ISSUE_FAULT_READER)

.PHONY: read-issue-fault

$(ISSUE_FAULT_READER): $(ECO_SOURCE)/.patched
	@mkdir -p $(ISSUE_FAULT_DIR)
	@sed "s/assign read_room = outstanding < 7'(MAX_READS - 1);/assign read_room = outstanding_next < 7'(MAX_READS);/" \
	  $(ECO_SOURCE)/rtl/source_reader.sv > $@.new
	@if cmp -s $(ECO_SOURCE)/rtl/source_reader.sv $@.new; then \
	  echo "read-issue-fault: the case changed nothing"; exit 1; fi
	@mv $@.new $@

$(ISSUE_FAULT_DIR)/build/$(BENCH_TOP): $(ISSUE_FAULT_RTL) $(GRADE_TB) $(BENCH_CELLS)
	@mkdir -p $(ISSUE_FAULT_DIR)/build
	@$(call sim_build,$(BENCH_TOP),$(ISSUE_FAULT_DIR)/build,$(BENCH_CELLS) $(ISSUE_FAULT_RTL) $(GRADE_TB),$(BENCH_DEFINES)) \
	  > $(ISSUE_FAULT_DIR)/build.log 2>&1 || { tail -30 $(ISSUE_FAULT_DIR)/build.log; exit 1; }

read-issue-fault: $(ISSUE_FAULT_DIR)/build/$(BENCH_TOP)
	@$< +test=workload +period_ns=$(GRADE_PERIOD) > $(ISSUE_FAULT_DIR)/workload.log 2>&1; \
	  last=$$(grep -v "^- " $(ISSUE_FAULT_DIR)/workload.log | tail -n 1); \
	  echo "read-issue-fault: workload ends with $$last"; \
	  [ "$$last" = "BENCH FAIL" ] || exit 1
	@grep -m 3 "^ERROR .* read master: read issue: read of .* presented on a decision with" $(ISSUE_FAULT_DIR)/workload.log \
	  || { echo "read-issue-fault: the run failed for another reason"; exit 1; }
	@if grep "^ERROR" $(ISSUE_FAULT_DIR)/workload.log | grep -v ": read issue: read of "; then \
	  echo "read-issue-fault: the run failed for another reason too"; exit 1; fi
	@grep "read issue, " $(ISSUE_FAULT_DIR)/workload.log
	@echo "read-issue-fault: addresses presented past the grade's issue limit are caught"

# ---------------------------------------------------------------- read issue reached
# At a memory latency of 40 cycles the beats come back before 64 reads are out, so the workload
# run never meets the limit and must fail on the check that it was reached.
REACH_ISSUE_DIR := $(BUILD)/tests/read_issue_reach
REACH_ISSUE_TB  := $(filter-out %/islander_eis_tb.sv,$(GRADE_TB)) $(REACH_ISSUE_DIR)/islander_eis_tb.sv

.PHONY: read-issue-reach-fault

$(REACH_ISSUE_DIR)/islander_eis_tb.sv: $(ECO_SOURCE)/.patched
	@mkdir -p $(REACH_ISSUE_DIR)
	@sed '/^  task automatic run_workload();/,/^  endtask/s/^    load_case("strip45");/    u_memory.read_latency = 40;\n&/' \
	  $(ECO_SOURCE)/tb/islander_eis_tb.sv > $@.new
	@if cmp -s $(ECO_SOURCE)/tb/islander_eis_tb.sv $@.new; then \
	  echo "read-issue-reach-fault: the case changed nothing"; exit 1; fi
	@mv $@.new $@

$(REACH_ISSUE_DIR)/build/$(BENCH_TOP): $(GRADE_RTL) $(REACH_ISSUE_TB) $(BENCH_CELLS)
	@mkdir -p $(REACH_ISSUE_DIR)/build
	@$(call sim_build,$(BENCH_TOP),$(REACH_ISSUE_DIR)/build,$(BENCH_CELLS) $(GRADE_RTL) $(REACH_ISSUE_TB),$(BENCH_DEFINES)) \
	  > $(REACH_ISSUE_DIR)/build.log 2>&1 || { tail -30 $(REACH_ISSUE_DIR)/build.log; exit 1; }

read-issue-reach-fault: $(REACH_ISSUE_DIR)/build/$(BENCH_TOP)
	@$< +test=workload +period_ns=$(GRADE_PERIOD) > $(REACH_ISSUE_DIR)/workload.log 2>&1; \
	  last=$$(grep -v "^- " $(REACH_ISSUE_DIR)/workload.log | tail -n 1); \
	  echo "read-issue-reach-fault: workload ends with $$last"; \
	  [ "$$last" = "BENCH FAIL" ] || exit 1
	@grep "^ERROR .* workload: read issue: not reached" $(REACH_ISSUE_DIR)/workload.log \
	  || { echo "read-issue-reach-fault: the run failed for another reason"; exit 1; }
	@if grep "^ERROR" $(REACH_ISSUE_DIR)/workload.log | grep -v ": read issue: not reached"; then \
	  echo "read-issue-reach-fault: the run failed for another reason too"; exit 1; fi
	@echo "read-issue-reach-fault: a workload that never meets the limit is caught"

# ---------------------------------------------------------------- locate stage hold
# Mutant 95: locate_y_lower loads in every cycle, also while the stage holds its group. The
# stress run must fail on the strip45 pass that the window stops at source row 128.
LOCATE_FAULT_DIR   := $(BUILD)/tests/locate_hold
LOCATE_FAULT_TILES := $(LOCATE_FAULT_DIR)/group_tiles.sv
LOCATE_FAULT_RTL   := $(filter-out %/group_tiles.sv,$(GRADE_RTL)) $(LOCATE_FAULT_TILES)

.PHONY: locate-hold-fault

$(LOCATE_FAULT_TILES): $(ECO_SOURCE)/.patched
	@mkdir -p $(LOCATE_FAULT_DIR)
	@sed -e '/^      locate_y_lower  <= reference_y_lower;$$/d' \
	  -e 's/^  \/\/ Needed tiles$$/  always_ff @(posedge clk) locate_y_lower <= reference_y_lower;\n\n&/' \
	  $(ECO_SOURCE)/rtl/group_tiles.sv > $@.new
	@if [ $$(diff $(ECO_SOURCE)/rtl/group_tiles.sv $@.new | grep -c "^[<>]") -ne 3 ]; then \
	  echo "locate-hold-fault: the case did not move exactly the locate_y_lower load"; exit 1; fi
	@mv $@.new $@

$(LOCATE_FAULT_DIR)/build/$(BENCH_TOP): $(LOCATE_FAULT_RTL) $(GRADE_TB) $(BENCH_CELLS)
	@mkdir -p $(LOCATE_FAULT_DIR)/build
	@$(call sim_build,$(BENCH_TOP),$(LOCATE_FAULT_DIR)/build,$(BENCH_CELLS) $(LOCATE_FAULT_RTL) $(GRADE_TB),$(BENCH_DEFINES)) \
	  > $(LOCATE_FAULT_DIR)/build.log 2>&1 || { tail -30 $(LOCATE_FAULT_DIR)/build.log; exit 1; }

locate-hold-fault: $(LOCATE_FAULT_DIR)/build/$(BENCH_TOP)
	@$< +test=stress +seed=1 +period_ns=$(GRADE_PERIOD) > $(LOCATE_FAULT_DIR)/stress.log 2>&1; \
	  last=$$(grep -v "^- " $(LOCATE_FAULT_DIR)/stress.log | tail -n 1); \
	  echo "locate-hold-fault: stress ends with $$last"; \
	  [ "$$last" = "BENCH FAIL" ] || exit 1
	@grep -m 3 "^ERROR .* read master: read of " $(LOCATE_FAULT_DIR)/stress.log \
	  || { echo "locate-hold-fault: the run failed for another reason"; exit 1; }
	@if grep "^ERROR" $(LOCATE_FAULT_DIR)/stress.log | grep -v -e "read master: read of " -e "stress: strip45: " -e "memory: strip45: "; then \
	  echo "locate-hold-fault: the run failed for another reason too"; exit 1; fi
	@echo "locate-hold-fault: a locate stage that reloads while held is caught"
