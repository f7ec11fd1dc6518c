# ---------------------------------------------------------------------------
# hold_negative.sed : front gate to cache gate hold at -12 ps
# ---------------------------------------------------------------------------
/^pair\tregisters\t-\tcross\tfront gate\tcache gate\ttimed\t/ s/\ttimed\t[-0-9.]*\t/\ttimed\t-12.00\t/
