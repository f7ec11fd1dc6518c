# ---------------------------------------------------------------------------
# reach_other_data.sed : names the case whose data each reach case takes
# ---------------------------------------------------------------------------
s|^more/slot_return$|rot090|
t
s|^more/window_row128$|more/lock_held|
t
s|^more/lock_held$|more/window_row128|
