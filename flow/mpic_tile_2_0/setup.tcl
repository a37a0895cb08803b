# ===========================================================================
# setup.tcl              mpic_tile flow settings, release 2.0 (six lanes)
# ===========================================================================
# Release 2.0's tile takes release 1.0's settings (outline rules, pins and
# their order, power grid, taps, scan, clock tree) and release 1.3's
# leakage methods (plan, section 12), read from their own files; what
# follows takes out what belonged to release 1.3's interface and to
# release 1.0's fixed outline. The run folder's flow/mpic_tile_1_1 holds
# release 1.0's settings (release 1.1 kept them) and flow/mpic_tile_1_3
# release 1.3's.

source flow/mpic_tile_1_3/setup.tcl

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Release 1.0's fixed core does not hold (design review, D1): the
# floorplan script derives the core from the scan-inserted cell area at
# 58%, with release 1.0's ratio of height to width, even rows, whole sites
# and the 1.08 um margin, and spreads the north pins in their groups and
# order over the new width.
# The derivation on release 2.0's first synthesis gave 4,244.8 um2 of cells
# after the scan swap, a core of 1,087 sites by 462 rows (58.698 x 124.740
# um, 58.0%) and a die of 60.858 x 126.900 um (release 2.0 record,
# section 4). That core is the derivative's floorplan freeze, fixed here
# as release 1.0 fixed its own.
set core_sites_rows {1087 462}

# The flow's SDC: the budgets and release 1.3's top loads on the outputs
# with their 288 ps edge limit (design review, L3)
set func_constraints constraints/mpic_tile_2_0_func.sdc

# ---------------------------------------------------------------------------
# Release 1.3's interface overlays do not apply
# ---------------------------------------------------------------------------
# The derivative has no earlier interface to keep: the registers are
# placed freely, the chains are stitched by location, the port paths and
# the output drivers are the flow's own and the clock tree is built anew
# (clock.tcl). The stage scripts' own lines run where these are gone.
foreach step {place_globally scan_chain_order after_port_buffers} {
  rename $step {}
}

# Global placement keeps each cell's threshold and sizes within it, as
# release 1.3's does. Without it the first placed trial of release 2.0
# moved 7,063 cells from RVT to LVT (18,203 LVT of 29,426 placed cells)
# and leaked 339.4 uW at SS, 4,907 of those LVT logic cells with more than
# 60 ps of setup slack (release 2.0 record, section 3).
proc place_globally {} {
  set_opt_config -keep_sizing_vt 1
  global_placement -density $::place_density -timing_driven -routability_driven
  set_opt_config -keep_sizing_vt 0
}

# The routed repair mends the port paths' hold with LVT cells to the
# tile's own margin, as every other path, and the hold cells stay free for
# the later repairs and the swap stage, which judges each swap by its
# rules: release 1.3 kept them for release 1.1's arcs, and the swap stage
# cannot change a kept cell (the first routed tile of release 2.0 had 517
# of them, and the stage stopped at the first).
set port_hold_margin $hold_margin
rename repair_hold repair_hold_1_3
proc repair_hold {ports} {
  repair_hold_1_3 $ports
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr freed
    }
  }
  if {$freed} { puts "port path hold cells left free: $freed" }
}

# The routed repair and the power recovery keep 10 ps of setup at SS on
# the flow's extraction: on the first routed tile the sign-off's
# extraction read the worst endpoint 5.7 ps below the flow's (-0.9 ps
# against +4.8 ps at a 5 ps margin)
set eco_setup_margin 10
set recover_margin   10

# ---------------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------------
# Flops stay RVT in every repair. On the tile built with its top's loads,
# 754 LVT flops leaked 40.3 uW of the tile's 207.5 uW at SS, 53 nW each
# against 4 nW for an RVT flop, and the repairs had stepped 400 of them
# down to LVT for a few ps of clock-to-output. A path that needs the time
# takes it from LVT logic, at about 13 nW a cell.
set fast_flops      {SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}
set dont_use_cells  [concat $dont_use_cells $fast_flops]
set repair_dont_use [concat $repair_dont_use $fast_flops]
set eco_dont_use    [concat $eco_dont_use $fast_flops]

# The flops that drive an output port keep the time of the output's
# budget where their path needs it. On the first tile with RVT flops the
# ends of the scan chains missed their scan_out budget by up to 4.8 ps at
# SS with no logic between flop and port to take the time from, and by
# 5.1 ps when stepped to LVT, while the result outputs met theirs with the
# repairs' buffers and sizes. Stepping all 67 port flops to SLVT before
# any repair (build of commit a8d77f0) cost 11.8 uW at SS, 176 nW a flop
# against 4 nW in RVT, and the swap stage cannot take them back, since it
# keeps the output drivers. Read before any repair, every result output
# misses (down to -22 ps at placement, with its flop driving the top's
# load alone), so slack there cannot choose. Now the chain ends step to
# SLVT before the first setup repair, and any other port flop only where
# its path still misses after that repair.
proc step_to_slvt {inst why} {
  set cell [get_property $inst ref_name]
  if {![regexp {^(SDF\S+)_ASAP7_75t_R$} $cell -> base]} { return 0 }
  if {![replace_cell $inst ${base}_ASAP7_75t_SL]} { return 0 }
  puts "port flop [get_full_name $inst] to SLVT: $why"
  return 1
}

proc scan_ends_to_slvt {} {
  set count 0
  foreach port [get_ports -filter "direction==output && name=~scan_out*"] {
    foreach start [get_fanin -to $port -startpoints_only] {
      if {[get_property $start is_port]} continue
      incr count [step_to_slvt [get_cells -of_objects $start] "end of the chain at [get_full_name $port]"]
    }
  }
  puts "chain ends stepped to SLVT: $count"
}

proc missing_port_flops_to_slvt {} {
  set count 0
  set kept 0
  foreach port [get_ports -filter "direction==output"] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} continue
      set slack [get_property $path slack]
      set inst [get_cells -of_objects $start]
      if {$slack >= 0.0} { incr kept; continue }
      incr count [step_to_slvt $inst [format "%.1f ps to %s after the repair" $slack [get_full_name $port]]]
    }
  }
  puts "port flops stepped to SLVT after the repair: $count; port paths met: $kept"
  return $count
}

proc repair_placed {} {
  scan_ends_to_slvt
  repair_setup $::setup_margin
  if {[missing_port_flops_to_slvt]} {
    repair_setup $::setup_margin
  }
  vt_shares "placement repair"
}

# Before routing, a setup miss left after the LVT and RVT rounds goes on to
# the next stage's repair, and only the routed repair may take SLVT. The
# repair aims 1 to 1.5% of the period past its margin on a placement, so a
# round with SLVT allowed there took far more cells than the miss asked
# for: on the tile of the build of 00f58bb a miss of 1.7 ps after the tree
# took 343 SLVT cells (685 after the placement repair, 1,028 after the
# tree), and a miss of 15.0 ps on a trial at price 0.9, 596.
proc repair_after_tree {} {
  repair_electrical
  repair_setup $::setup_margin
  repair_hold 0
  repair_setup 0
  puts [format "setup after the tree's repair: %.1f ps, left to the next stage" [worst_slack -max]]
  vt_shares "repair after the tree"
}

proc repair_on_routes {} {
  repair_electrical
  repair_setup 0
  repair_hold 0
  repair_setup 0
  puts [format "setup after the repair on global routes: %.1f ps, left to the routed repair" [worst_slack -max]]
  vt_shares "repair on global routes"
}

# The last setup round may take SLVT logic, never SLVT flops
proc repair_with_slvt {margin} {
  set worst [worst_slack -max]
  if {$worst >= 0} {
    puts [format "no setup miss (%.1f ps): no SLVT repair" $worst]
    return
  }
  puts [format "setup misses by %.1f ps with RVT and LVT: SLVT allowed on the failing paths" $worst]
  unset_dont_use $::slvt_cells
  set_dont_use $::fast_flops
  repair_timing -setup -setup_margin $margin -few_cells
  set_dont_use $::repair_dont_use
}
