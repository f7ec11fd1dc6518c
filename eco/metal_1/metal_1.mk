# ---------------------------------------------------------------------------
# metal_1.mk : checks of metal revision 1 by level
# ---------------------------------------------------------------------------

# The five- and six-lane benches and the spacing fault case run at the base's ECO level alone,
# because neither depends on the level's layout or lane count.
ifeq ($(DESIGN),islander_eis)
ECO_LEVEL_SCRIPTS := bench-lanes stager-copy-fault cases-check-l5 cases-check-l6 metal-clock-spacing-fault
ECO_LEVEL_CI      := bench-lanes stager-copy-fault
endif

ECO_SCRIPTS := metal-clock-spacing reset-entry-fault held-writes-fault ring-reset-fault $(ECO_LEVEL_SCRIPTS)
ECO_CI      := reset-entry-fault $(ECO_LEVEL_CI)
