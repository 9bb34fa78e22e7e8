# Router wiring check

# Count opens, dead ends, loops and joints found by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
