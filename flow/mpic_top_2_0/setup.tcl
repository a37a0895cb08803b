# ===========================================================================
# setup.tcl              mpic_top flow settings, release 2.0 (six lanes)
# ===========================================================================
# Release 2.0's top takes release 1.0's settings (units and their places,
# strips, channels, pin edges, M8 and M9 mesh, clock trees, scan) from
# their own file, with the new tile's outline from its LEF, and repairs
# for leakage as release 1.3's tile does (plan, section 12). The run
# folder's flow/mpic_top_1_0 holds release 1.0's settings.

source flow/mpic_top_1_0/setup.tcl

# ---------------------------------------------------------------------------
# Thresholds
# ---------------------------------------------------------------------------
# Repairs may take RVT and LVT cells, SLVT only for a last setup repair on
# paths that miss with every other choice. Clock buffers stay LVT
# (clock_dont_use), and so do the late clock buffers of release 1.0.
set repair_dont_use $dont_use_cells
set eco_dont_use    $dont_use_cells
set slvt_cells      {*_ASAP7_75t_SL}
set lvt_cells       {*_ASAP7_75t_L}
set late_clock_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# Setup is aimed 5 ps beyond each endpoint before the power recovery gives
# the rest to leakage
set recover_margin  5

proc vt_shares {label} {
  set counts [cell_counts]
  set cells [dict get $counts cells]
  puts [format "%s: %d cells, SLVT %d (%.1f%%), LVT %d, RVT %d" $label $cells \
    [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / max($cells, 1)}] \
    [dict get $counts LVT] [dict get $counts RVT]]
}

# Setup repair in two rounds: the first sizes and buffers within each
# cell's threshold, the second may step the cells of the paths that still
# miss to LVT (release 1.3 record, section 3)
proc repair_setup {margin} {
  set_opt_config -close_reachable 1
  set_opt_config -limit_sizing_leakage 3
  repair_timing -setup -setup_margin $margin
  set_opt_config -limit_sizing_leakage 1000
  repair_timing -setup -setup_margin $margin -few_cells
}

# SLVT only on paths that miss with every other choice
proc repair_with_slvt {margin} {
  set worst [worst_slack -max]
  if {$worst >= 0} {
    puts [format "no setup miss (%.1f ps): no SLVT repair" $worst]
    return
  }
  puts [format "setup misses by %.1f ps with RVT and LVT: SLVT allowed on the failing paths" $worst]
  unset_dont_use $::slvt_cells
  repair_timing -setup -setup_margin $margin -few_cells
  set_dont_use $::repair_dont_use
}

# Hold cells are RVT where the path's setup slack at SS allows, then LVT
proc repair_hold {} {
  set_dont_use $::lvt_cells
  repair_timing -hold -hold_margin $::hold_margin
  unset_dont_use $::lvt_cells
  set_dont_use [concat $::repair_dont_use {*_ASAP7_75t_R}]
  repair_timing -hold -hold_margin $::hold_margin -allow_setup_violations
  unset_dont_use {*_ASAP7_75t_R}
  set_dont_use $::repair_dont_use
}

proc repair_placed {} {
  repair_setup $::setup_margin
  vt_shares "placement repair"
}

proc repair_after_tree {} {
  repair_design
  repair_setup $::setup_margin
  repair_hold
  repair_setup 0
  repair_with_slvt 0
  vt_shares "repair after the tree"
}

proc repair_on_routes {} {
  repair_design
  repair_setup 0
  repair_hold
  repair_setup 0
  repair_with_slvt 0
  vt_shares "repair on global routes"
}

# After routing: the repair, then the router's power recovery gives the
# slack above the margin to leakage
proc repair_routed {} {
  repair_design
  repair_setup $::eco_setup_margin
  repair_hold
  repair_setup 0
  repair_with_slvt 0
  vt_shares "routed repair"
  repair_timing -recover_power 100 -setup_margin $::recover_margin
  repair_hold
  vt_shares "power recovery"
}
