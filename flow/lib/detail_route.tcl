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
detailed_route -output_drc $build_dir/detail_route/route_drc.rpt \
  -bottom_routing_layer M1 -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1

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
