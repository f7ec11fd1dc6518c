# clock_late_macro.sed : one SRAM clock pin of the routed table at 420 ps
/^u_tile_cache\.u_bank_r7_c1\.u_macro\/clk\t/ s/\t[0-9.]*$/\t420.00/
