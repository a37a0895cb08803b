# ===========================================================================
# tile_output_loads.tcl  extracted load on each tile output at the top
# ===========================================================================
# Reads a routed top (run from a folder whose build/mpic_top and
# build/mpic_tile hold the release's levels) with its extracted parasitics
# (LOADS_SPEF) at SS, and writes, for each output port of the tile, the
# largest total capacitance of its net over the sixteen tile instances:
# wire and pin loads. The tile's timing view gives each output pin the
# capacitance of the tile's own wire from its port driver to the pin,
# which the tile's extraction already holds: with LOADS_EXTERNAL=1 that
# capacitance is left out, and the load is the top's wire and the pins
# that it drives (on release 2.0's tile, 5.54 fF of the 6.32 fF on
# scan_out[0] was the tile's own wire). Without it the driver's pin
# capacitance is counted in, as the loads of releases 1.3 and 2.0 were
# derived (an overstatement by the tile's own wire). LOADS_OUT gets one
# line a port:
#
#   port  load_fF  instance
#
# Any instance or port without a net stops the run.

set ::env(DESIGN) mpic_top
source flow/lib/common.tcl

read_libraries SS
read_db $build_dir/final/$design.odb
set_layer_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(LOADS_SPEF)

# The wire's capacitance and each load pin's (the lower bound of a
# range), from report_net: every line of its load list must read
proc external_load {text net} {
  if {![regexp {Wire capacitance:\s+([0-9.]+)} $text -> wire]} {
    error "no wire capacitance for net $net:\n$text"
  }
  if {![regexp {Load pins\n(.*?)(\n\s*\n|$)} $text -> lines]} {
    error "no load pins for net $net:\n$text"
  }
  set load $wire
  set count 0
  foreach line [split [string trim $lines] \n] {
    if {![regexp {^\s*\S+ input \(\S+\) ([0-9.]+)(-[0-9.]+)? \(} $line -> cap]} {
      error "can't read load pin line of net $net: '$line'"
    }
    set load [expr {$load + $cap}]
    incr count
  }
  if {!$count} { error "no load pin read for net $net" }
  return $load
}

set tiles [get_cells -quiet u_tile_*]
if {[llength $tiles] != 16} { error "[llength $tiles] tile instances, wanted 16" }

set worst [dict create]
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    set port [get_property $pin lib_pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { error "[get_full_name $pin] has no net" }
    with_output_to_variable text {
      report_net -digits 4 [get_full_name $net]
    }
    if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> total]} {
      error "no total capacitance for net [get_full_name $net]:\n$text"
    }
    if {[info exists ::env(LOADS_EXTERNAL)] && $::env(LOADS_EXTERNAL)} {
      set total [external_load $text [get_full_name $net]]
    }
    if {![dict exists $worst $port] || $total > [lindex [dict get $worst $port] 0]} {
      dict set worst $port [list $total $tile_name]
    }
  }
}
set out [open $::env(LOADS_OUT) w]
set what [expr {[info exists ::env(LOADS_EXTERNAL)] && $::env(LOADS_EXTERNAL) ? "top's wire and load pins, without the tile's own" : "total capacitance"}]
puts $out "# port load_fF instance: largest $what of each tile output's net at SS ($::env(LOADS_SPEF))"
foreach port [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $port] total tile_name
  puts $out [format "%-16s %8.3f  %s" $port $total $tile_name]
}
close $out
puts "loads of [dict size $worst] tile outputs written to $::env(LOADS_OUT)"
