# ---------------------------------------------------------------------------
# sim.mk : simulator commands for the testbench
# ---------------------------------------------------------------------------

# Two-state build with Verilator's options, as the sign-off bench is built
SIM_BUILD_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -timescale 1ns/1ps

# $(call sim_defines,NAMES): the level's macros, for instance ISLANDER_EIS_L4
sim_defines = $(addprefix +define+,$(1))

# $(call sim_build,TOP,DIR,FILES,DEFINES): the team's simulator
sim_build = poppy verilate $(SIM_BUILD_FLAGS) $(call sim_defines,$(4)) --top-module $(1) -Mdir $(2) \
            -o $(1) $(3)

# $(call sim_build_open,TOP,DIR,FILES,DEFINES): plain Verilator, which the sign-off command uses
sim_build_open = verilator $(SIM_BUILD_FLAGS) $(call sim_defines,$(4)) -j $(THREADS) --top-module $(1) \
                 -Mdir $(2) -o $(1) $(3)

# $(call sim_four_state,TOP,SEED,FILES,PLUSARGS,DEFINES): compiles and runs one run in four states
sim_four_state = poppy sim $(3) $(call sim_defines,$(5)) --top $(1) --timescale 1ns/1ps --seed $(2) $(4)
