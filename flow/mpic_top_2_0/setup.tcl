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
# Power grid
# ---------------------------------------------------------------------------
# The M6 straps move up by half their pitch. With the taller tile the
# south edge of the north row, where its mirrored pins lie (143.100 to
# 143.184 um), fell under the VDD strap of 142.836 to 143.124 um, and the
# first routed top had 95 shorts on M6 there. At an offset of 6.9 um every
# M6 strap clears both rows' pins by 4 um or more.
set power_straps [lmap strap $power_straps {
  expr {[lindex $strap 0] eq "M6" ? [lreplace $strap 4 4 6.9] : $strap}
}]

# Static drop (release 2.0 record, closure). The first routed top dropped
# 2.23% on VDD at tile 11 and 1.97% on VSS at tile 12, against the top's
# share of 2.0%: each tile now draws 4.44 mW at SS against release 1.3's
# 3.82. Read by layer at the worst point (scripts/ir_by_layer.py on the
# check's current file, whose model gave 14.8 mV against the check's
# 14.0), 4.4 mV lay in M9 between the bump and the tile, 2.6 mV in the M6
# strap and its V6 cuts, and 7.1 mV in the last step from the nearest M6
# strap through the V5 cuts and 3.8 um of the tile's 0.12 um M5 strap to
# the tile's centre line, where its current is drawn.
#
# - M8 and M9 straps widen from 1.6 to 2.0 um, the grid generator's
#   largest width on those layers (pitch and spacing kept): they carry no
#   signal, and their V7 and V8 arrays grow with the crossings (model:
#   14.8 to 14.2 mV).
# - One pair of M6 straps on each tile row's centre line, VSS 0.192 um
#   below it and VDD 0.192 um above, 136.62 um apart (the rows' pitch):
#   the tiles' M5 straps are then fed where their current is drawn. They
#   lie 63 um from both rows' pins, which are on the tiles' channel edges.
set power_straps [lmap strap $power_straps {
  expr {[lindex $strap 0] in {M8 M9} ? [lreplace $strap 1 1 2.0] : $strap}
}]
lappend power_straps {M6 0.288 0.096 136.62 68.658}

# ---------------------------------------------------------------------------
# Thresholds
# ---------------------------------------------------------------------------
# Repairs may take RVT and LVT cells, SLVT only for a last setup repair on
# paths that miss with every other choice. Clock buffers stay LVT
# (clock_dont_use), but for release 1.0's late clock of the loader's
# pix_ready register: the path to it from res_ready crosses the die, which
# is 17 um wider, and was the one miss of the placed trial (-29.5 ps).
set repair_dont_use $dont_use_cells
set eco_dont_use    $dont_use_cells
set slvt_cells      {*_ASAP7_75t_SL}
set lvt_cells       {*_ASAP7_75t_L}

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

# SLVT only where setup misses with every other choice. The top's misses
# are the die-wide port paths, which a repair limited to few cells left
# untouched on the first pass (res_ready to the loader's pix_ready
# register, -89.8 ps after the tree): the repair here is the plain one.
proc repair_with_slvt {margin} {
  set worst [worst_slack -max]
  if {$worst >= 0} {
    puts [format "no setup miss (%.1f ps): no SLVT repair" $worst]
    return
  }
  puts [format "setup misses by %.1f ps with RVT and LVT: SLVT allowed" $worst]
  unset_dont_use $::slvt_cells
  repair_timing -setup -setup_margin $margin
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

# Each tile output is held to the load in the tile's constraints
# (constraints/mpic_tile_2_0/loads.sdc), so that the top's wires never
# load a tile more than the tile was built for (design review, D4). The
# collector's selection logic is placed freely, and between two routed
# tops single bits of res_data moved by up to 14 fF; the repairs buffer a
# net that would exceed its limit.
proc tile_output_limits {} {
  set limits {}
  set in [open constraints/mpic_tile_2_0/loads.sdc]
  foreach line [split [read $in] \n] {
    if {[regexp {^set_load ([0-9.]+) \[get_ports \{?([^\}]+?)\}?\]$} $line -> load port]} {
      dict set limits $port $load
    }
  }
  close $in
  set count 0
  foreach tile [get_cells u_tile_*] {
    foreach pin [get_pins -of_objects $tile -filter "direction==output"] {
      set port [get_property $pin lib_pin_name]
      if {![dict exists $limits $port]} { error "no load for the tile's output $port" }
      set_max_capacitance [dict get $limits $port] $pin
      incr count
    }
  }
  puts "tile outputs held to their constraint loads: $count"
}

# The loader's pix_ready register keeps release 1.0's two late clock
# buffers (flow/mpic_top/setup.tcl). A third put the register 55.1 ps after
# the mean port register at SS, against the 44.45 ps that a port register
# may have. res_ready into the register is a port path, so the port ECO
# (port_eco.tcl) holds it to its margin.

# scan_en and test_mode are held by case analysis in the top's SDC, and a
# repair of the electrical limits leaves their nets alone then, while the
# sign-off judges their edges: on the top built on the tile of 6fd5d9c,
# whose view gives scan_en 8.86 fF, nine tile scan_en pins saw up to 407
# ps at SS against 315 ps. Each such repair frees them, as the tile's does.
proc repair_electrical {} {
  set held [get_ports {scan_en test_mode}]
  unset_case_analysis $held
  repair_design
  set_case_analysis 0 $held
}

proc repair_placed {} {
  tile_output_limits
  repair_setup $::setup_margin
  vt_shares "placement repair"
}

proc repair_after_tree {} {
  tile_output_limits
  repair_electrical
  repair_setup $::setup_margin
  repair_hold
  repair_setup 0
  repair_with_slvt 0
  vt_shares "repair after the tree"
}

proc repair_on_routes {} {
  tile_output_limits
  repair_electrical
  repair_setup 0
  repair_hold
  repair_setup 0
  repair_with_slvt 0
  vt_shares "repair on global routes"
}

# After routing: the repair, then the router's power recovery gives the
# slack above the margin to leakage
proc repair_routed {} {
  tile_output_limits
  repair_electrical
  repair_setup $::eco_setup_margin
  repair_hold
  repair_setup 0
  repair_with_slvt 0
  vt_shares "routed repair"
  repair_timing -recover_power 100 -setup_margin $::recover_margin
  repair_hold
  vt_shares "power recovery"
}
