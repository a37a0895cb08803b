# ===========================================================================
# views.tcl              abstract and timing view of a level, one corner
# ===========================================================================

source flow/lib/common.tcl

set corner $::env(CORNER)
set stage  $::env(VIEW_STAGE)
file mkdir $build_dir/views

read_libraries $corner
read_db $build_dir/$stage/$design.odb
set_layer_values

# Without port drivers, which the model would count into every arc
set ::env(MPIC_VIEW_MODEL) 1
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
read_constraints
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final/$design.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
