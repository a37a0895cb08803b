# ===========================================================================
# global_place.tcl       global placement stage
# ===========================================================================

source flow/lib/common.tcl

load_stage power

flow_step place_globally {
  global_placement -density $place_density -timing_driven -routability_driven
}

estimate_parasitics -placement
# scan inputs stay open until the chains are stitched, so endpoints are
# checked before the swap and after the stitch
check_supplies
if {$design eq "mpic_top"} {
  check_macros
}
save_stage global_place
report_stage global_place
