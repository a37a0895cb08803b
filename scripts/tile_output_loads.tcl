# ===========================================================================
# tile_output_loads.tcl  extracted load on each tile output at the top
# ===========================================================================
# Reads a routed top (run from a folder whose build/mpic_top and
# build/mpic_tile hold the release's levels) with its extracted parasitics
# (LOADS_SPEF) at SS, and writes, for each output port of the tile, the
# largest total capacitance of its net over the sixteen tile instances:
# wire and pin loads, the tile's own driver pin left out. LOADS_OUT gets
# one line a port:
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
    # the driver is the tile's pin, whose view gives it no capacitance
    if {![dict exists $worst $port] || $total > [lindex [dict get $worst $port] 0]} {
      dict set worst $port [list $total $tile_name]
    }
  }
}
set out [open $::env(LOADS_OUT) w]
puts $out "# port load_fF instance: largest total capacitance of each tile output's net at SS ($::env(LOADS_SPEF))"
foreach port [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $port] total tile_name
  puts $out [format "%-16s %8.3f  %s" $port $total $tile_name]
}
close $out
puts "loads of [dict size $worst] tile outputs written to $::env(LOADS_OUT)"
