# ---------------------------------------------------------------------------
# abstract_cut_hold.sed : the views' false path narrowed to hold
# ---------------------------------------------------------------------------
s/^set_false_path\\$/set_false_path -hold\\/
