# ===========================================================================
# tile_output_edges.tcl  worst edge of each tile output at the top
# ===========================================================================
# Reads a routed top (run from a folder whose build/mpic_top and
# build/mpic_tile hold the release's levels) at SS with its functional
# constraints, the tile's SS view and the top's extracted parasitics
# (EDGES_SPEF), and writes, for each output port of the tile, the worst
# transition over the sixteen instances at any pin of its net, against
# the 320 ps limit, to EDGES_OUT:
#
#   port  slew_ps  instance
#
# A tile output without a net stops the run.

set ::env(DESIGN) mpic_top
source flow/lib/common.tcl

read_libraries SS
read_db $build_dir/final/$design.odb
set_layer_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(EDGES_SPEF)

set tiles [get_cells -quiet u_tile_*]
if {[llength $tiles] != 16} { error "[llength $tiles] tile instances, wanted 16" }
set worst [dict create]
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    set port [get_property $pin lib_pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { error "[get_full_name $pin] has no net" }
    set slew 0.0
    foreach other [get_pins -of_objects $net] {
      set value [get_property $other slew_max]
      if {$value ne "" && $value > $slew} { set slew $value }
    }
    if {![dict exists $worst $port] || $slew > [lindex [dict get $worst $port] 0]} {
      dict set worst $port [list $slew [get_full_name $tile]]
    }
  }
}
set out [open $::env(EDGES_OUT) w]
puts $out "# port slew_ps instance: worst edge of each tile output's net at SS ($::env(EDGES_SPEF))"
foreach port [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $port] slew tile
  puts $out [format "%-16s %8.1f  %s" $port $slew $tile]
}
close $out
puts "edges of [dict size $worst] tile outputs written to $::env(EDGES_OUT)"
