# ===========================================================================
# tile_port_table.tcl    worst slack through each tile port group at the top
# ===========================================================================
# Reads a routed top with its tiles as timing views, at one corner (CORNER)
# and in one mode (MODE: func or shift), with its extracted parasitics
# (TABLE_SPEF), and prints the worst setup and hold slack of the paths
# through each group of tile pins, in the lines that the flat run prints:
#
#   load_data setup   17.5 ps
#
# Any group that matches no pin, or has no path of a kind, stops the run.

set ::env(DESIGN) mpic_top
source flow/lib/common.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)
set stage  [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]

read_libraries $corner
read_db $build_dir/$stage/$design.odb
set_layer_values
set ::clock_tree_built 1
# As the flow reads an SDC, with two notes let through: the fast library
# lacks a few arcs of the slow one (STA-1122), and in the shift mode the
# tiles' reset pins are tied by case analysis (STA-3793)
with_output_to_variable messages { read_sdc constraints/mpic_top_$mode.sdc }
puts -nonewline $messages
regsub -all -line {^.*STA-(1122|3793).*$} $messages {} messages
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $messages]} { error "constraints/mpic_top_$mode.sdc: a constraint matches nothing or does not apply" }
set_propagated_clock [all_clocks]
read_spef $::env(TABLE_SPEF)

puts "run $mode $corner, top with tile views, [file tail $::env(TABLE_SPEF)]"
set pin_groups {
  load_data {u_tile_*/load_data*}
  load_en   {u_tile_*/load_en}
  broadcast {u_tile_*/bc_*}
  stall     {u_tile_*/stall}
  result    {u_tile_*/res_*}
}
foreach {group pattern} $pin_groups {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} { error "no tile pin matches $pattern" }
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { error "no $kind path through $pattern" }
    puts [format "%-24s %10.1f ps" "${group} ${kind}" [get_property [lindex $paths 0] slack]]
  }
}
