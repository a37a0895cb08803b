# ===========================================================================
# global_place.tcl       global placement stage
# ===========================================================================

source flow/lib/common.tcl

load_stage power

global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
check_supplies
save_stage global_place
report_stage global_place
