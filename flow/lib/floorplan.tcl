# ===========================================================================
# floorplan.tcl          floorplan stage from the synthesis netlist
# ===========================================================================

source flow/lib/common.tcl

read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
set_layer_values
read_constraints
check_constrained

source flow/$design/floorplan.tcl

if {$design eq "mpic_top"} {
  check_macros
}

save_stage floorplan
report_stage floorplan 0
