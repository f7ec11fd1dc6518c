# ---------------------------------------------------------------------------
# hold_scan_negative.sed : front gate scan hop hold at -12 ps
# ---------------------------------------------------------------------------
/^scan\tscan inputs\t-\town\tfront gate\tfront gate\ttimed\t/ s/\ttimed\t[-0-9.]*\t/\ttimed\t-12.00\t/
