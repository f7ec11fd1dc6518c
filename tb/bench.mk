# ---------------------------------------------------------------------------
# bench.mk : builds and runs the self-checking testbench
# ---------------------------------------------------------------------------

BENCH_DIR    := $(BUILD)/bench
BENCH_TOP    := islander_eis_tb
BENCH_PERIOD := 0.943

# The level's design file names its RTL, the bench's macros and the folders of its cases
bench_json    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))$(1)))')
BENCH_RTL     := $(sort $(call bench_json,["files"]))
BENCH_DEFINES := $(call bench_json,["bench"].get("defines") or [])
BENCH_DATA    := $(call bench_json,["bench"]["data"])

BENCH_TB      := $(call bench_json,["bench"]["files"])

# The revision bits' tie cells have no model under tb/cells, so theirs is written from Liberty.
BENCH_TIE_CELLS := $(BENCH_DIR)/tie_cells.v
BENCH_CELLS  := tb/cells/ICGx2_ASAP7_75t_SL.sv tb/cells/fakeram_256x64.sv \
                tb/cells/fakeram7_64x21.sv $(BENCH_TIE_CELLS)
BENCH_FILES  := $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB)
BENCH_CASES  := $(foreach folder,$(BENCH_DATA),$(wildcard $(folder)/*/*.hex))

# Runs, each named by its plusargs, test=stress,seed=1 for +test=stress +seed=1
BENCH_RUNS   := workload angles shutter frame stress,seed=1 abort clk_reset ring_reset \
                ring_handshake registers history warm

.PHONY: bench bench-open bench-four-state cases cases-check cases-check-fault

$(BENCH_TIE_CELLS): $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SIMPLE_,$(lib)),$(lib)))
	@mkdir -p $(dir $@)
	@yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) select TIE*; \
	  write_verilog -noattr -selected $@.new" > $(BENCH_DIR)/tie_cells.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/tie_cells.log; exit 1; }
	@grep -q "^module TIEHI" $@.new && grep -q "^module TIELO" $@.new
	@mv $@.new $@

# The four-state reset runs compile the bench's cells too
reset-four-state reset-four-state-fault: $(BENCH_TIE_CELLS)

$(BENCH_DIR)/build/$(BENCH_TOP): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/build
	@$(call sim_build,$(BENCH_TOP),$(BENCH_DIR)/build,$(BENCH_FILES),$(BENCH_DEFINES)) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_DIR)/open/$(BENCH_TOP): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/open
	@$(call sim_build_open,$(BENCH_TOP),$(BENCH_DIR)/open,$(BENCH_FILES),$(BENCH_DEFINES)) \
	  > $(BENCH_DIR)/open.log 2>&1 || { tail -30 $(BENCH_DIR)/open.log; exit 1; }

# Every run from the project's root. A run passes when its last line is BENCH PASS,
# not counting the simulator's closing report, whose lines begin with a dash.
define bench_all
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$(2)$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v "^- " $(BENCH_DIR)/$(2)$$run.log | tail -n 1); \
	  grep -h "^FIGURE" $(BENCH_DIR)/$(2)$$run.log; \
	  printf "%-16s %6.1f s  %s\n" $$run $$seconds "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
endef

bench: $(BENCH_DIR)/build/$(BENCH_TOP) $(BENCH_CASES)
	$(call bench_all,$(BENCH_DIR)/build/$(BENCH_TOP),)

bench-open: $(BENCH_DIR)/open/$(BENCH_TOP) $(BENCH_CASES)
	$(call bench_all,$(BENCH_DIR)/open/$(BENCH_TOP),open_)

bench-four-state: $(BENCH_TIE_CELLS) $(BENCH_CASES)
	@mkdir -p $(BENCH_DIR)
	$(call bench_all,$(call sim_four_state,$(BENCH_TOP),1,$(BENCH_FILES),,$(BENCH_DEFINES)),four_state_)

# ---------------------------------------------------------------------------
# Case data
# ---------------------------------------------------------------------------

# The derivative's cases are generated at its four lanes, into a folder of their own.
CASES_LANES := $(if $(filter islander_eis_l4,$(DESIGN)),4,3)
CASES_DIR   := $(if $(filter islander_eis_l4,$(DESIGN)),tests/cases/l4,tests/cases)
CASES_BUILT := $(BENCH_DIR)/cases

cases:
	python3 tests/make_cases.py$(if $(filter-out 3,$(CASES_LANES)), --lanes $(CASES_LANES) --out $(CASES_DIR))

# cases_compare(BUILT, COMMITTED): every case folder that the generator writes, byte for byte,
# those of its more/ folder included
CASES_FOUND = $$(cd $(1) && ls -d */regs.hex more/*/regs.hex 2>/dev/null | sed 's|/regs.hex||')

define cases_compare
	@rm -rf $(1)
	@mkdir -p $(dir $(1))
	@python3 tests/make_cases.py --lanes $(CASES_LANES) --out $(1) > $(1).log
	@built=$(call CASES_FOUND,$(1)); \
	 committed=$(call CASES_FOUND,$(2)); \
	 different=0; \
	 for name in $$built; do \
	   diff -r $(1)/$$name $(2)/$$name > /dev/null 2>&1 || { echo "MISS  case $$name"; different=$$((different + 1)); }; \
	 done; \
	 built=$$(echo $$built | wc -w); \
	 committed=$$(echo $$committed | wc -w); \
	 if [ $$built -eq 0 ] || [ $$different -ne 0 ] || [ $$built -ne $$committed ]; then \
	   echo "cases-check: FAIL, $$different of $$built cases differ from $(2), which holds $$committed"; exit 1; fi; \
	 echo "cases-check: PASS, $$built cases in $(2) as generated"
endef

cases-check:
	$(call cases_compare,$(CASES_BUILT),$(CASES_DIR))

# Every digit of the last expected word of warm0 and of more/mid_columns moved on by one, in a
# copy of the committed cases.
cases-check-fault:
	@rm -rf $(BENCH_DIR)/faults/cases
	@mkdir -p $(BENCH_DIR)/faults/cases
	@for folder in $(CASES_DIR)/*/; do cp -r $$folder $(BENCH_DIR)/faults/cases/; done
	@sed -i '$$ y/0123456789abcdef/123456789abcdef0/' $(BENCH_DIR)/faults/cases/warm0/expect.hex \
	  $(BENCH_DIR)/faults/cases/more/mid_columns/expect.hex
	@if $(MAKE) --no-print-directory cases-check CASES_DIR=$(BENCH_DIR)/faults/cases \
	  CASES_BUILT=$(BENCH_DIR)/faults/built > $(BENCH_DIR)/faults/cases.log 2>&1; then \
	  echo "cases-check-fault: the changed cases passed"; exit 1; fi
	@grep "^MISS  case warm0" $(BENCH_DIR)/faults/cases.log
	@grep "^MISS  case more/mid_columns" $(BENCH_DIR)/faults/cases.log
	@echo "cases-check-fault: the changed cases are caught"

# ---------------------------------------------------------------- conditions reached
# Each prefetch case whose run asserts that it reached its condition takes another case's data
# in a copy of the level's cases, so its pass is still checked in full but misses the condition.
# The bench must then fail on those assertions alone.
REACH_DIR   := $(BENCH_DIR)/reach
REACH_CASES := more/slot_return more/window_row128 more/lock_held
REACH_RUNS  := angles stress,seed=1

# The lock wait is judged at four lanes only, so at three lanes lock_held asserts just that the
# reads stopped short of the pass. It takes rot090's data there, whose every tile is read while
# writes are held.
REACH_OTHER := $(if $(filter islander_eis_l4,$(DESIGN)),,-e 's|^more/lock_held$$|rot090|' -e t) \
               -f tests/cases/reach_other_data.sed

.PHONY: bench-reach-fault

bench-reach-fault: $(BENCH_DIR)/build/$(BENCH_TOP) $(BENCH_CASES)
	@rm -rf $(REACH_DIR)
	@mkdir -p $(REACH_DIR)/cases
	@for folder in $(CASES_DIR)/*/; do cp -r $$folder $(REACH_DIR)/cases/; done
	@for name in $(REACH_CASES); do \
	  other=$$(echo $$name | sed $(REACH_OTHER)); \
	  rm -rf $(REACH_DIR)/cases/$$name; \
	  cp -r $(CASES_DIR)/$$other $(REACH_DIR)/cases/$$name; \
	  if diff -rq $(CASES_DIR)/$$name $(REACH_DIR)/cases/$$name > /dev/null; then \
	    echo "bench-reach-fault: $$name kept its own data"; exit 1; fi; \
	  echo "bench-reach-fault: $$name runs on the data of $$other"; \
	done
	@for run in $(REACH_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/,/ +/g')"; \
	  $(BENCH_DIR)/build/$(BENCH_TOP) $$args +cases=$(REACH_DIR)/cases +period_ns=$(BENCH_PERIOD) \
	    > $(REACH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v "^- " $(REACH_DIR)/$$run.log | tail -n 1); \
	  echo "bench-reach-fault: $$run ends with $$last"; \
	  [ "$$last" = "BENCH FAIL" ] || exit 1; \
	done
	@for name in $(REACH_CASES); do \
	  grep -h "^ERROR .* $$name: not reached" $(REACH_DIR)/*.log \
	    || { echo "bench-reach-fault: $$name did not fail on its condition"; exit 1; }; \
	done
	@if grep -h "^ERROR" $(REACH_DIR)/*.log | grep -v ": not reached"; then \
	  echo "bench-reach-fault: the runs failed for another reason too"; exit 1; fi
	@echo "bench-reach-fault: every reach case that misses its condition is caught"
