# ===========================================================================
# global_route.tcl       global routing, repair on routed estimates
# ===========================================================================

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage cts {SS FF}
unset_dont_use $dont_use_cells
set_dont_use $repair_dont_use
file mkdir $build_dir/global_route

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/global_route/congestion.rpt
report_wire_length -summary -global_route > $build_dir/global_route/wire_length.rpt

estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "routed estimate, %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
global_route -start_incremental
flow_step repair_on_routes {
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  repair_timing -setup -setup_margin 0
}
detailed_placement
global_route -end_incremental
run_hook global_route

estimate_parasitics -global_routing
check_placement -verbose
check_constrained
check_supplies

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
save_stage global_route
write_guides $build_dir/global_route/$design.guide
write_global_route_segments $build_dir/global_route/$design.segments
report_clock_arrivals $build_dir/global_route/clock_arrivals.rpt
foreach corner $corners {
  report_checks -path_delay max -scene $corner -group_path_count 30 -fields {fanout cap slew} -digits 1 > $build_dir/global_route/setup_paths_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 20 -digits 1 > $build_dir/global_route/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/global_route/electrical.rpt
report_stage global_route
