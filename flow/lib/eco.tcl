# ===========================================================================
# eco.tcl                repair on extracted parasitics of the routed level
# ===========================================================================

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage detail_route {SS FF}
unset_dont_use $dont_use_cells
set_dont_use $eco_dont_use
file mkdir $build_dir/eco

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco/$design.spef
read_spef $build_dir/eco/$design.spef
foreach corner $corners {
  puts [format "routed, %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# ---------------------------------------------------------------------------
# Late register clocks
# ---------------------------------------------------------------------------
# Buffers in front of a register's clock pin, for a path into it that the
# register's own output paths can pay for
if {[info exists late_clock_pins]} {
  set index 0
  foreach pin $late_clock_pins {
    foreach cell $late_clock_buffers {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -buffer_name late_clock_$index -net_name late_clock_net_$index
      incr index
    }
  }
  estimate_parasitics -global_routing
}

# ---------------------------------------------------------------------------
# Repair and reroute
# ---------------------------------------------------------------------------
# Only new and resized cells move, and only the nets they touch are routed
# again
global_route -start_incremental
flow_step repair_routed {
  repair_design
  repair_timing -setup -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  repair_timing -setup -setup_margin 0
}
detailed_placement
global_route -end_incremental
set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
                       -top_routing_layer [lindex [split $signal_layers -] end]]
detailed_route -output_drc $build_dir/eco/route_drc.rpt {*}$route_layers -verbose 1

# ---------------------------------------------------------------------------
# Slew and capacitance on the routed nets
# ---------------------------------------------------------------------------
# A net that the repair above buffered can route longer or lower than its
# estimate (run 40: 218 um and 381 ps of slew into rebuffer4901/A), so the
# limits are checked again on extracted parasitics, and any miss gets one
# more incremental round
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco/${design}_routed.spef
read_spef $build_dir/eco/${design}_routed.spef
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -violators
}
if {[regexp {VIOLATED} $electrical]} {
  puts -nonewline $electrical
  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco/route_drc_electrical.rpt {*}$route_layers -verbose 1
}

filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage eco
