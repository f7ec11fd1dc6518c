# ---------------------------------------------------------------------------
# abstract_setup_early.awk : imu_valid's rising setup at zero slews 3 ps early
# ---------------------------------------------------------------------------
/^    pin\("imu_valid"\) \{/ { inside = 1 }
inside && /timing_type : setup_rising;/ { setup = 1 }
setup && /^ values\("/ {
  comma = index($0, ",")
  $0 = " values(\"" (substr($0, 10, comma - 10) - 3) substr($0, comma)
  setup = 0
  inside = 0
}
inside && /^    }$/ { inside = 0 }
{ print }
