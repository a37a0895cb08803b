# ===========================================================================
# final.tcl              wiring check of the routed database
# ===========================================================================

set wiring_faults [check_wiring]
puts "wiring faults: $wiring_faults"
if {$wiring_faults} {
  error "$wiring_faults opens, dead ends or rings in the routed wiring"
}
