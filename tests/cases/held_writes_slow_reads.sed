# ---------------------------------------------------------------------------
# held_writes_slow_reads.sed : one read beat in 300 cycles while writes are held
# ---------------------------------------------------------------------------
/^  task automatic pass_after_held_writes/,/^  endtask/ {
  s/^    u_memory.hold_w = 1'b1;$/&\n    if (name == "more\/window_row128") u_memory.read_interval = 300;/
  s/^    u_memory.hold_w = 1'b0;$/&\n    u_memory.read_interval = 1;/
}
