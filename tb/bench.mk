# ---------------------------------------------------------------------------
# bench.mk : builds and runs the self-checking testbench
# ---------------------------------------------------------------------------

BENCH_DIR    := $(BUILD)/bench
BENCH_TOP    := islander_eis_tb
BENCH_PERIOD := 0.943
BENCH_RTL    := $(sort $(wildcard rtl/*.sv))
BENCH_TB     := tb/bench_clocks.sv tb/axi_memory.sv tb/axi_read_checker.sv \
                tb/axi_write_checker.sv tb/imu_driver.sv tb/ring_master.sv \
                tb/islander_eis_tb.sv
BENCH_CELLS  := tb/cells/ICGx2_ASAP7_75t_SL.sv tb/cells/fakeram_256x64.sv \
                tb/cells/fakeram7_64x21.sv
BENCH_FILES  := $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB)
BENCH_CASES  := $(wildcard tests/cases/*/*.hex)

# Runs, each named by its plusargs, test=stress,seed=1 for +test=stress +seed=1
BENCH_RUNS   := workload angles shutter frame stress,seed=1 abort clk_reset ring_reset \
                ring_handshake registers history warm

.PHONY: bench bench-open bench-four-state cases

cases:
	python3 tests/make_cases.py

$(BENCH_DIR)/build/$(BENCH_TOP): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/build
	@$(call sim_build,$(BENCH_TOP),$(BENCH_DIR)/build,$(BENCH_FILES)) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_DIR)/open/$(BENCH_TOP): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/open
	@$(call sim_build_open,$(BENCH_TOP),$(BENCH_DIR)/open,$(BENCH_FILES)) \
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

bench-four-state: $(BENCH_CASES)
	@mkdir -p $(BENCH_DIR)
	$(call bench_all,$(call sim_four_state,$(BENCH_TOP),1,$(BENCH_FILES),),four_state_)
