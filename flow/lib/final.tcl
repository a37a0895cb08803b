# ===========================================================================
# final.tcl              final database, extraction and sign-off reports
# ===========================================================================

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage eco {SS FF}
file mkdir $build_dir/final

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage final
write_sdc $build_dir/final/$design.sdc

# ---------------------------------------------------------------------------
# Routing checks
# ---------------------------------------------------------------------------
drt::check_drc -output_file $build_dir/final/drc.rpt
run_hook final

# ---------------------------------------------------------------------------
# Extraction and timing
# ---------------------------------------------------------------------------
# The timer takes the extracted parasitics from the SPEF, as sign-off does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
read_spef $build_dir/final/$design.spef

report_clock_arrivals $build_dir/final/clock_arrivals.rpt
if {$design eq "mpic_top"} {
  report_level_clocks $build_dir/final/level_clocks.rpt
}
report_clock_latency -corner SS > $build_dir/final/clock_latency.rpt
report_clock_skew    -corner SS >> $build_dir/final/clock_latency.rpt
foreach corner $corners {
  report_checks -path_delay max -scene $corner -group_path_count 40 -fields {fanout cap slew} -digits 1 > $build_dir/final/setup_paths_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 20 -digits 1 > $build_dir/final/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final/electrical.rpt
report_wire_length -summary -detailed_route > $build_dir/final/wire_length.rpt
report_stage final
