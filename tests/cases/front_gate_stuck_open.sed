# ---------------------------------------------------------------------------
# front_gate_stuck_open.sed : front clock gate enabled in every cycle
# ---------------------------------------------------------------------------
/u_front_gate (/,/);/ s/\.enable *(front_clk_en)/.enable      (1'b1)/
