# ---------------------------------------------------------------------------
# hold_repair.tcl : laypnr pads only the ends under the hold margin
# ---------------------------------------------------------------------------

lappend hold_repair_options -hold_missed_only
