# ---------------------------------------------------------------------------
# metal_1.mk : checks of the grade's metal revision 1
# ---------------------------------------------------------------------------

# The change is that of the other levels' metal revision 2, so it takes that revision's fault case,
# and the clock spacing check of the metal-only stage.
include eco/metal_2/bench.mk
include eco/metal_1/layout.mk

ECO_SCRIPTS := metal-clock-spacing abort-race-fault
ECO_CI      := abort-race-fault
