# ===========================================================================
# port_slack.tcl         worst slack from each group of a level's inputs
# ===========================================================================
# Reads a routed level at one corner (CORNER) with its extracted parasitics
# and prints the worst setup and hold slack of the paths that start at each
# group of input ports and end at a register or a clock gate enable. The
# figures are those of review finding R9 for the tile. Any group that
# matches no port or no path stops the run.

set ::env(DESIGN) mpic_tile
source flow/lib/common.tcl

set corner $::env(CORNER)
set stage  [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]

read_libraries $corner
read_db $build_dir/$stage/$design.odb
set_layer_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage/$design.spef

set groups {
  load_data {load_data*}
  load_en   {load_en}
  broadcast {bc_*}
  stall     {stall}
}
foreach {group pattern} $groups {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} { error "no port matches $pattern" }
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no $kind path from $pattern" }
    set path [lindex $paths 0]
    puts [format "%-10s %-2s %-5s %7.1f ps  %s" $group $corner $kind \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
