# ===========================================================================
# detail_route.tcl       detailed routing, antennas and filler cells
# ===========================================================================

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage global_route {SS FF}
file mkdir $build_dir/detail_route

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# Signal wires start at M2, as in global routing. The cells' pins are on
# M1 and are reached by V1: a router wire on M1 widens a pin where its V0
# lies, which the kit's rule V0.M1.AUX.3 forbids.
detailed_route -output_drc $build_dir/detail_route/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rules, so the check is kept to
# show that none applies rather than to repair anything.
set antennas [check_antennas -report_file $build_dir/detail_route/antenna.rpt]
puts "antenna violations: $antennas"

# ---------------------------------------------------------------------------
# Filler cells
# ---------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose
run_hook detail_route

save_stage detail_route
