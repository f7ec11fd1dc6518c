# ---------------------------------------------------------------------------
# own.mk : simulator commands of the project's own checks
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- four-state runs
# $(call own_four_state,TOP,FILES,OPTIONS): compiles and runs one run in four states
own_four_state = poppy sim $(2) --top $(1) --timescale 1ns/1ps --seed 1 $(3)

# $(call own_define,NAME)
own_define = +define+$(1)

# $(call own_start_ones,MODULES): those modules start at all ones, in two states
own_start_ones = --two-state=1 $(addprefix --two-state-module ,$(1))

# ---------------------------------------------------------------- netlist activity
# $(call own_netlist_run,TOPS,FILES,PLUSARGS): one bench run of a netlist in four states
own_netlist_run = poppy sim $(2) $(addprefix --top ,$(1)) --timescale 1ns/1ps --seed 1 \
                  --threads $(THREADS) --build-threads $(THREADS) $(3)

# $(call own_activity_window,SCOPE): records the activity of SCOPE from {start_ps} into {saif};
# the power script fills in the braces
own_activity_window = --activity {saif} --activity-scope $(1) --activity-from {start_ps}
