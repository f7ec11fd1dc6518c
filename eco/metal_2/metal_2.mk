# ---------------------------------------------------------------------------
# metal_2.mk : checks of metal revision 2 by level
# ---------------------------------------------------------------------------

# Metal revision 1's checks run here too, since its change is part of this level.
ECO_SCRIPTS += abort-race-fault
ECO_CI      := reset-entry-fault abort-race-fault
