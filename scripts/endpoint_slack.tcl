# ===========================================================================
# endpoint_slack.tcl     worst setup slack at each register of a routed tile
# ===========================================================================
# Reads a routed tile (SLACK_DB, SLACK_SPEF) at SS with its functional
# constraints, the tree built, and the port delays of release 1.3's tile
# constraints added (constraints/mpic_tile_1_3/loads.sdc and ports.sdc:
# release 1.2's top loads, 1.1's port arcs at the clk pin), and writes the worst setup slack of each register and
# output port to SLACK_OUT:
#
#   endpoint  slack_ps
#
# A register's slack is the least over its data pins. Registers pair by
# name between releases, since synthesis keeps them one to one with the
# RTL. SLACK_MODE names the mode's constraints (func or shift).

set ::env(DESIGN) mpic_tile
source flow/lib/common.tcl

set mode [expr {[info exists ::env(SLACK_MODE)] ? $::env(SLACK_MODE) : "func"}]
read_libraries SS
read_db $::env(SLACK_DB)
set_layer_values
set ::clock_tree_built 1
read_constraints constraints/mpic_tile_$mode.sdc
if {$mode eq "func"} {
  read_constraints constraints/mpic_tile_1_3/loads.sdc
  read_constraints constraints/mpic_tile_1_3/ports.sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { error "no timed path" }
set worst [dict create]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set key $name
  } else {
    set key [get_full_name [get_property $pin instance]]
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
set out [open $::env(SLACK_OUT) w]
puts $out "# endpoint slack_ps: worst setup slack at SS, mode $mode, of $::env(SLACK_DB)"
foreach key [lsort [dict keys $worst]] {
  puts $out [format "%s %.2f" $key [dict get $worst $key]]
}
close $out
puts "setup slack of [dict size $worst] endpoints written to $::env(SLACK_OUT)"
