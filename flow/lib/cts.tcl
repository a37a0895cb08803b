# ===========================================================================
# cts.tcl                clock trees, then timing repair at SS and FF
# ===========================================================================

source flow/lib/common.tcl

load_stage detail_place {SS FF}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
set_dont_use $clock_dont_use
source flow/$design/clock.tcl
unset_dont_use $clock_dont_use
set_dont_use $repair_dont_use

# Port budgets now count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build_dir/cts
report_clock_arrivals $build_dir/cts/clock_tree.rpt
foreach corner $corners {
  puts [format "after the tree, %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Hold is repaired after setup and may take setup slack, so setup is then
# repaired again with what hold left.
flow_step repair_after_tree {
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  repair_timing -setup -setup_margin 0
}

detailed_placement
optimize_mirroring
check_placement -verbose
run_hook cts

estimate_parasitics -placement
check_constrained
check_supplies
if {$design eq "mpic_top"} {
  check_macros
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
save_stage cts
report_clock_arrivals $build_dir/cts/clock_arrivals.rpt
if {$design eq "mpic_top"} {
  report_level_clocks $build_dir/cts/level_clocks.rpt
}
report_clock_latency -corner SS > $build_dir/cts/clock_latency.rpt
report_clock_skew    -corner SS >> $build_dir/cts/clock_latency.rpt
foreach corner $corners {
  report_checks -path_delay max -scene $corner -group_path_count 30 -fields {fanout cap slew} -digits 1 > $build_dir/cts/setup_paths_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 20 -digits 1 > $build_dir/cts/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts/electrical.rpt
report_stage cts
