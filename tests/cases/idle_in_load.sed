# ---------------------------------------------------------------------------
# idle_in_load.sed : moves the idle window onto the load window
# ---------------------------------------------------------------------------
/^FIGURE idle_/d
s/^FIGURE load_\(start\|end\)_ns \(.*\)$/&\nFIGURE idle_\1_ns \2/
