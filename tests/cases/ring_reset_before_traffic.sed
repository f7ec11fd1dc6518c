# ---------------------------------------------------------------------------
# ring_reset_before_traffic.sed : ring resets before the pass reaches the ports
# ---------------------------------------------------------------------------
/^  task automatic run_ring_reset/,/^  endtask/ {
  /^    wait_reads(8, 20000);$/d
}
