# ---------------------------------------------------------------------------
# abstract_setup_late.sed : imu_valid's rising setup at zero slews read as 300 ps
# ---------------------------------------------------------------------------
/^    pin("imu_valid") {/,/^    }$/ {
  /timing_type : setup_rising;/,/^ values("/ s/^ values("[^,]*,/ values("300,/
}
