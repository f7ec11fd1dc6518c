# ---------------------------------------------------------------------------
# own.mk : the project's own sign-off scripts and their fault cases
# ---------------------------------------------------------------------------

# The scripts read the layout from FLOW_DIR and never build it. OWN_DEF and OWN_NETLIST name the
# placed design until the routed one exists, and OWN_SPEF its extracted parasitics.
OWN_DIR     ?= $(BUILD)/own
OWN_DEF     ?= $(FLOW_DIR)/7_place.def
OWN_NETLIST ?= $(FLOW_DIR)/7_place.v
OWN_SPEF    ?=
# An ECO level keeps the released chains, whose report the released flow wrote.
OWN_CHAINS  ?= $(if $(ECO),$(RELEASED_FLOW_DIR),$(FLOW_DIR))/reports/scan_chains_cts.txt

# The placed netlist comes from the stage that writes the equivalence netlist, so the default
# netlist is never older than the placement.
$(FLOW_DIR)/7_place.v: $(FLOW_DIR)/7_place_equiv.v ;

OWN_LEFS     = $(CELL_LEFS) $(MACRO_LEFS)

OWN_TYPICAL_LIBS := $(foreach vt,$(FLAVOURS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

# Cell models from Liberty. The clock gate and the lockup latch have models of their own, copied
# under the name of every drive and flavour, since repair resizes them.
OWN_CELLS      = $(OWN_DIR)/cells.v
OWN_GATE_FILES = $(OWN_CELLS) tb/cells/fakeram_256x64.sv tb/cells/fakeram7_64x21.sv

.PHONY: own-checks own-faults check-slvt check-hold-buffers idle-power reset-four-state scan-shift
.PHONY: check-slvt-fault check-hold-buffers-fault idle-power-fault reset-four-state-fault scan-shift-fault

own-checks:
	@failed=""; \
	for check in check-slvt check-hold-buffers idle-power reset-four-state scan-shift; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

own-faults: check-slvt-fault check-hold-buffers-fault idle-power-fault reset-four-state-fault scan-shift-fault

$(OWN_CELLS): $(SLOW_LIBS) tb/cells/ICGx2_ASAP7_75t_SL.sv tb/cells/DLLx1_ASAP7_75t_R.sv
	@mkdir -p $(OWN_DIR)
	@yosys -q -p "$(foreach lib,$(SLOW_LIBS),read_liberty -ignore_miss_func $(lib);) delete DLL*; \
	  write_verilog -noattr $@.new" > $(OWN_DIR)/cells.log 2>&1 || { tail -20 $(OWN_DIR)/cells.log; exit 1; }
	@for cell in $$(zcat -f $(SLOW_LIBS) | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u); do \
	  sed "s/ICGx2_ASAP7_75t_SL/$$cell/" tb/cells/ICGx2_ASAP7_75t_SL.sv; done >> $@.new
	@for cell in $$(zcat -f $(SLOW_LIBS) | sed -n 's/^ *cell *( *\(DLL[A-Za-z0-9_]*\) *).*/\1/p' | sort -u); do \
	  sed "s/DLLx1_ASAP7_75t_R/$$cell/" tb/cells/DLLx1_ASAP7_75t_R.sv; done >> $@.new
	@mv $@.new $@

# ---------------------------------------------------------------- SLVT share
check-slvt:
	@python3 scripts/check_slvt.py --def $(OWN_DEF) $(OWN_LEFS)

# Every RVT logic cell turned SLVT must break the limit.
check-slvt-fault:
	@mkdir -p $(OWN_DIR)/faults
	@sed -f tests/cases/slvt_swap.sed $(OWN_DEF) > $(OWN_DIR)/faults/slvt_swap.def
	@if python3 scripts/check_slvt.py --def $(OWN_DIR)/faults/slvt_swap.def $(OWN_LEFS) \
	  > $(OWN_DIR)/faults/slvt_swap.log; then \
	  echo "check-slvt-fault: the swapped design passed"; exit 1; fi
	@grep -q "^check-slvt: FAIL, SLVT share" $(OWN_DIR)/faults/slvt_swap.log
	@tail -1 $(OWN_DIR)/faults/slvt_swap.log
	@echo "check-slvt-fault: the swapped design is caught"

# ---------------------------------------------------------------- hold buffers
check-hold-buffers:
	@python3 scripts/check_hold_buffers.py --def $(OWN_DEF) $(OWN_LEFS)

# A small routed case in which hold buffers take about a third of the cell area.
check-hold-buffers-fault:
	@mkdir -p $(OWN_DIR)/faults
	@if python3 scripts/check_hold_buffers.py --def tests/cases/hold_heavy.def $(OWN_LEFS) \
	  > $(OWN_DIR)/faults/hold_heavy.log; then \
	  echo "check-hold-buffers-fault: the heavy case passed"; exit 1; fi
	@grep -q "^check-hold-buffers: FAIL, hold buffers" $(OWN_DIR)/faults/hold_heavy.log
	@tail -1 $(OWN_DIR)/faults/hold_heavy.log
	@echo "check-hold-buffers-fault: the heavy case is caught"

# ---------------------------------------------------------------- idle power
OWN_DEFINES      = $(foreach name,$(BENCH_DEFINES),$(call own_define,$(name)))
OWN_POWER_RUN    = $(call own_netlist_run,$(BENCH_TOP) activity_window,$(OWN_GATE_FILES) $(OWN_NETLIST) \
                   $(BENCH_TB) tb/activity_window.sv,$(strip $(OWN_DEFINES) +test=workload +period_ns=$(BENCH_PERIOD)))
OWN_POWER_WINDOW = $(call own_activity_window,$(BENCH_TOP).dut) +window_end_ns={end_ns}
OWN_POWER_TCL    = THREADS=$(THREADS) TYPICAL_LIBS='$(OWN_TYPICAL_LIBS)' MACRO_TYPICAL_LIBS='$(MACRO_SLOW_LIBS)' \
                   openroad -no_init -exit scripts/idle_power.tcl
# idle_power(OUT, MORE OPTIONS)
idle_power = python3 scripts/idle_power.py --simulate "$(OWN_POWER_RUN)" --window "$(OWN_POWER_WINDOW)" \
             --power "$(OWN_POWER_TCL)" --netlist $(OWN_NETLIST) --def $(OWN_DEF) \
             $(if $(OWN_SPEF),--spef $(OWN_SPEF)) --scope $(BENCH_TOP)/dut --out $(1) $(2)

idle-power: $(OWN_CELLS) $(OWN_NETLIST)
	@$(call idle_power,$(OWN_DIR)/power)

# Idle figures moved onto the load window must read as full load.
idle-power-fault: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)/faults/power
	@$(OWN_POWER_RUN) > $(OWN_DIR)/faults/power/workload.log 2>&1
	@sed -f tests/cases/idle_in_load.sed $(OWN_DIR)/faults/power/workload.log > $(OWN_DIR)/faults/power/figures.log
	@if cmp -s $(OWN_DIR)/faults/power/workload.log $(OWN_DIR)/faults/power/figures.log; then \
	  echo "idle-power-fault: the case changed nothing"; exit 1; fi
	@if $(call idle_power,$(OWN_DIR)/faults/power,--figures $(OWN_DIR)/faults/power/figures.log) \
	  > $(OWN_DIR)/faults/power/idle_in_load.log; then \
	  echo "idle-power-fault: idle at full load passed"; exit 1; fi
	@grep -q "^idle-power: FAIL, idle standard-cell power" $(OWN_DIR)/faults/power/idle_in_load.log
	@tail -1 $(OWN_DIR)/faults/power/idle_in_load.log
	@echo "idle-power-fault: idle at full load is caught"

# ---------------------------------------------------------------- four-state reset
# The first run starts every flop unknown. The second starts the gated units at all ones and the
# pass controller with no frame in flight, so only the reset term opens the root clock gates.
OWN_RESET_FILES = $(BENCH_CELLS) $(BENCH_RTL) tb/bench_clocks.sv tb/reset_four_state_tb.sv
OWN_GATED_UNITS = tile_prefetcher coordinate_generator tile_cache bilinear_lane output_packer
OWN_RESET_START = +deposit $(call own_start_ones,$(OWN_GATED_UNITS))

# reset_run(NAME, OPTIONS): a run passes on RESET PASS with no error from the design's assertions
define reset_run
	$(call own_four_state,reset_four_state_tb,$(OWN_RESET_FILES),$(OWN_DEFINES) $(2)) > $(OWN_DIR)/reset/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E "^(ERROR|MISS)" $(OWN_DIR)/reset/$(1).log | head -20; \
	  last=$$(grep "^RESET " $(OWN_DIR)/reset/$(1).log | tail -1); \
	  echo "reset-four-state $(1): $${last:-no verdict}, exit $$status"; \
	  if [ $$status -eq 0 ] && [ "$$last" = "RESET PASS" ]; then touch $(OWN_DIR)/reset/$(1).pass; fi
endef

reset-four-state:
	@mkdir -p $(OWN_DIR)/reset
	@rm -f $(OWN_DIR)/reset/*.pass
	@$(call reset_run,unknown_start,)
	@$(call reset_run,dr5_start,$(OWN_RESET_START))
	@test -f $(OWN_DIR)/reset/unknown_start.pass && test -f $(OWN_DIR)/reset/dr5_start.pass

# The root gates shut during reset must leave the deposited valids high.
reset-four-state-fault:
	@mkdir -p $(OWN_DIR)/reset
	@rm -f $(OWN_DIR)/reset/gates_shut.pass
	@$(call reset_run,gates_shut,$(call own_define,RESET_GATES_SHUT) $(OWN_RESET_START))
	@if test -f $(OWN_DIR)/reset/gates_shut.pass; then \
	  echo "reset-four-state-fault: shut gates passed"; exit 1; fi
	@grep -q "^MISS  wr_axi_awvalid level" $(OWN_DIR)/reset/gates_shut.log
	@echo "reset-four-state-fault: shut gates are caught"

# ---------------------------------------------------------------- scan shift
OWN_SCAN_BENCH ?= tb/scan_shift_tb.sv

# scan_shift(NAME, NETLIST)
define scan_shift
	@mkdir -p $(OWN_DIR)/$(1)
	@python3 scripts/scan_shift.py pattern --chains $(OWN_CHAINS) --pattern $(OWN_DIR)/$(1)/pattern.hex
	@$(call sim_build,scan_shift_tb,$(OWN_DIR)/$(1)/build,$(OWN_GATE_FILES) $(2) $(OWN_SCAN_BENCH),$(BENCH_DEFINES)) \
	  > $(OWN_DIR)/$(1)/build.log 2>&1 || { tail -20 $(OWN_DIR)/$(1)/build.log; exit 1; }
	@$(OWN_DIR)/$(1)/build/scan_shift_tb +pattern=$(OWN_DIR)/$(1)/pattern.hex \
	  +response=$(OWN_DIR)/$(1)/response.hex > $(OWN_DIR)/$(1)/shift.log 2>&1
	@grep -q "^SCAN DONE" $(OWN_DIR)/$(1)/shift.log || { tail -5 $(OWN_DIR)/$(1)/shift.log; exit 1; }
endef

scan-shift: $(OWN_CELLS) $(OWN_NETLIST)
	$(call scan_shift,scan,$(OWN_NETLIST))
	@python3 scripts/scan_shift.py check --chains $(OWN_CHAINS) --pattern $(OWN_DIR)/scan/pattern.hex \
	  --response $(OWN_DIR)/scan/response.hex

# One chain cut inside by a tied scan input must be caught. The derivative's netlist holds the
# flop under its hierarchy prefix, which goes into the case's pattern.

scan-shift-fault: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)/faults
	@sed 's/\\\\u_/\\\\$(subst .,\\.,$(HIERARCHY_PREFIX))u_/' tests/cases/scan_cut.sed > $(OWN_DIR)/faults/scan_cut.sed
	@sed -f $(OWN_DIR)/faults/scan_cut.sed $(OWN_NETLIST) > $(OWN_DIR)/faults/scan_cut.v
	@if cmp -s $(OWN_NETLIST) $(OWN_DIR)/faults/scan_cut.v; then \
	  echo "scan-shift-fault: the case changed nothing"; exit 1; fi
	$(call scan_shift,faults/scan_cut,$(OWN_DIR)/faults/scan_cut.v)
	@if python3 scripts/scan_shift.py check --chains $(OWN_CHAINS) --pattern $(OWN_DIR)/faults/scan_cut/pattern.hex \
	  --response $(OWN_DIR)/faults/scan_cut/response.hex > $(OWN_DIR)/faults/scan_cut.log; then \
	  echo "scan-shift-fault: the cut chain passed"; exit 1; fi
	@grep "^MISS  chain" $(OWN_DIR)/faults/scan_cut.log
	@echo "scan-shift-fault: the cut chain is caught"
