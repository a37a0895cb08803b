# ===========================================================================
# setup.tcl              mpic_tile flow settings, release 1.3 (for leakage)
# ===========================================================================
# Release 1.3 builds the tile again from release 1.1's RTL with leakage as
# an objective at each step (plan, section 11). Outline, pins and pin
# order, power grid, taps, scan chains and the clock tree's cells are
# release 1.1's settings, read from its own file; what follows replaces
# the steps that choose thresholds.

source flow/mpic_tile_1_1/setup.tcl

# The flow's SDC: the budgets, release 1.1's port arcs as port delays,
# release 1.2's top loads on the outputs and the setup floor
set func_constraints constraints/mpic_tile_1_3_func.sdc

# ---------------------------------------------------------------------------
# Thresholds
# ---------------------------------------------------------------------------
# Repairs may take RVT and LVT cells. SLVT stays barred (dont_use_cells),
# but for a last setup repair on paths that still miss with every other
# choice. Clock buffers and gates stay LVT (clock_dont_use).
set repair_dont_use $dont_use_cells
set eco_dont_use    $dont_use_cells
set slvt_cells      {*_ASAP7_75t_SL}
set lvt_cells       {*_ASAP7_75t_L}

# Setup is aimed 5 ps beyond each register's floor before routing, as in
# release 1.1, and the routed repair keeps as much in hand before the
# power recovery gives the rest to leakage
set recover_margin  5

# Port paths take release 1.1's cells (copy_port_paths below), so their
# arcs are release 1.1's to a few picoseconds: the clock's last wire to a
# port register, which the legaliser may have moved a little, differs by
# up to about 1.5 ps. The hold repair pads only port paths that miss by
# more than 4 ps: the smallest hold cell costs 20 to 30 ps of setup at SS,
# where a hold arc a few picoseconds worse costs the top nothing beyond
# its margin. Trials that padded every miss, or every miss beyond 1 or
# 2 ps, added 175, 147 and 55 hold cells to copied port paths, whose
# setup then missed by up to 28 ps. The port arc check shows what is left.
set port_hold_margin -4

# ---------------------------------------------------------------------------
# Output drivers
# ---------------------------------------------------------------------------
# The cell that drives each output port alone takes release 1.1's cell for
# that port (output_drivers.tsv, from release 1.1's netlist) and keeps it:
# no repair, power recovery or swap changes it. An output's clk-to-output
# arcs are tables over its load, and only the same driver keeps the late
# arc from growing at light loads and the early arc from shrinking at heavy
# ones, as the port arc rule asks. Release 1.1's drivers give at most
# 241 ps of edge at SS under the top's loads of the flow SDC (loads.sdc),
# within its 288 ps limit.
proc output_drivers {} {
  set drivers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "output [$bterm getName] has no net" }
    set found 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
        incr found
      }
    }
    if {$found != 1} { error "output [$bterm getName] has $found drivers" }
  }
  return $drivers
}

proc after_port_buffers {} {
  copy_port_paths
  set db [ord::get_db]
  set release {}
  set in [open flow/mpic_tile/output_drivers.tsv]
  while {[gets $in line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] port cell
    dict set release $port $cell
  }
  close $in
  set same 0
  set other {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set port [$bterm getName]
    if {![dict exists $release $port]} { error "no release 1.1 driver for output $port" }
    set want [dict get $release $port]
    set inst ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    set have [[$inst getMaster] getName]
    regexp {^([A-Z]+)} $have -> have_kind
    regexp {^([A-Z]+)} $want -> want_kind
    if {$have_kind ne $want_kind} {
      lappend other "$port: $have for $want"
      $inst setDoNotTouch 1
      continue
    }
    set master [$db findMaster $want]
    if {$master eq "NULL"} { error "no cell $want" }
    if {$have ne $want} { $inst swapMaster $master }
    $inst setDoNotTouch 1
    incr same
  }
  puts "output drivers given release 1.1's cell: $same of [expr {$same + [llength $other]}]"
  keep_port_registers 1
  foreach line $other { puts "output driver of another kind than release 1.1's, kept: $line" }
}

proc with_output_drivers_kept {body} {
  set names [lmap inst [output_drivers] { $inst getName }]
  set cells [get_cells $names]
  set_dont_touch $cells
  uplevel 1 $body
  unset_dont_touch $cells
}

# ---------------------------------------------------------------------------
# Repairs
# ---------------------------------------------------------------------------
proc vt_shares {label} {
  set counts [cell_counts]
  set cells [dict get $counts cells]
  puts [format "%s: %d cells, SLVT %d (%.1f%%), LVT %d, RVT %d" $label $cells \
    [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / max($cells, 1)}] \
    [dict get $counts LVT] [dict get $counts RVT]]
}

# Hold cells are RVT where the path's setup slack at SS allows, but on
# the port paths. There the setup and hold limits at the tile's pins are
# release 1.1's arcs, and an RVT hold cell adds more delay at SS for its
# delay at FF than an LVT one (on the first trial of release 1.3, three
# RVT hold cells on each port path broke setup by 95 ps). The first two
# rounds leave the port paths out: RVT cells without breaking setup, then
# LVT cells, both to the tile's own hold margin. The third, on the routed
# tile alone (PORTS 1), mends the port paths with LVT cells to no margin
# beyond the interface rule (port_hold_margin): their hold limit is
# release 1.1's own arc, which the top was closed against. Mended at each stage on that stage's estimate, a trial's port
# paths gathered a hold cell more than release 1.1's from the tree, the
# global routes and the routed tile in turn, and missed setup by up to
# 23 ps; with the tile's margin, one more cell missed by 27 ps.
proc repair_hold {ports} {
  set inputs [lmap port [all_inputs] { expr {[get_full_name $port] eq "clk" ? [continue] : $port} }]
  set_false_path -hold -from $inputs
  set_false_path -hold -to [all_outputs]
  set_dont_use $::lvt_cells
  repair_timing -hold -hold_margin $::hold_margin
  unset_dont_use $::lvt_cells
  set_dont_use [concat $::repair_dont_use {*_ASAP7_75t_R}]
  repair_timing -hold -hold_margin $::hold_margin -allow_setup_violations
  unset_path_exceptions -hold -from $inputs
  unset_path_exceptions -hold -to [all_outputs]
  if {$ports} {
    set before [hold_cell_names]
    repair_timing -hold -hold_margin $::port_hold_margin -allow_setup_violations
    # the port paths' hold cells keep their cells: a later setup repair
    # that sizes every cell for area took one to RVT in a trial
    set kept 0
    dict for {name inst} [hold_cell_names] {
      if {[dict exists $before $name]} continue
      $inst setDoNotTouch 1
      incr kept
    }
    puts "port path hold cells kept: $kept"
  }
  unset_dont_use {*_ASAP7_75t_R}
  set_dont_use $::repair_dont_use
  report_hold_cells
}

proc hold_cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { dict set names [$inst getName] $inst }
  }
  return $names
}

# Hold cells by threshold, from the names the repair gives them
proc report_hold_cells {} {
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    switch -glob [[$inst getMaster] getName] {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L  { dict incr counts LVT }
      *_ASAP7_75t_R  { dict incr counts RVT }
    }
  }
  puts "hold cells: RVT [dict get $counts RVT], LVT [dict get $counts LVT], SLVT [dict get $counts SLVT]"
}

# Setup repair in two rounds: the first sizes and buffers within each
# cell's threshold (a step up in threshold leaks six to seven times as
# much at SS, a step up in size about twice), the second may step the
# cells of the paths that still miss to LVT, one path at a time. A repair
# free to choose takes thresholds first, since they cost no area: on the
# placed trial of release 1.3 it moved 8,900 cells to LVT for a miss of
# 52 ps, where sizing alone came within 4 ps (release record, section 3).
# Port paths whose setup cannot hold release 1.1's arc without breaking
# its hold arc stay behind, and a repair that goes by the worst end would
# leave the other ends that miss (close_reachable).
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

proc repair_placed {} {
  repair_setup $::setup_margin
  vt_shares "placement repair"
}

# scan_en and test_mode are held by case analysis in the flow's SDC, and a
# repair leaves the edges of their trees alone then; the sign-off judges
# them (the first routed tile had 18 scan enable pins up to 352 ps at SS,
# against 320 ps). Each repair of the electrical limits frees them.
proc repair_electrical {} {
  set held [get_ports {scan_en test_mode}]
  unset_case_analysis $held
  repair_design
  set_case_analysis 0 $held
}

proc repair_after_tree {} {
  repair_electrical
  repair_setup $::setup_margin
  repair_hold 0
  repair_setup 0
  repair_with_slvt 0
  vt_shares "repair after the tree"
}

proc repair_on_routes {} {
  repair_electrical
  repair_setup 0
  repair_hold 0
  repair_setup 0
  repair_with_slvt 0
  vt_shares "repair on global routes"
}

# After routing: the repair, then the router's power recovery gives the
# slack above the floor and the margin to leakage, the output drivers kept
proc repair_routed {} {
  repair_electrical
  repair_setup $::eco_setup_margin
  repair_hold 1
  repair_setup 0
  repair_with_slvt 0
  vt_shares "routed repair"
  with_output_drivers_kept {
    repair_timing -recover_power 100 -setup_margin $::recover_margin
  }
  repair_hold 1
  vt_shares "power recovery"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain takes release 1.1's flops in release 1.1's order
# (scan_chains.tsv, from its routed DEF): the same lengths on the same scan
# ports, and the same first and last flops, whose paths to the scan ports
# are port arcs. FLOPS are the domain's flops as {x y instance}.
proc scan_chain_order {index flops} {
  set by_name [dict create]
  foreach flop $flops {
    dict set by_name [string map {\\ {}} [[lindex $flop 2] getName]] $flop
  }
  set chain {}
  set in [open flow/mpic_tile/scan_chains.tsv]
  while {[gets $in line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] chain_index name
    if {$chain_index != $index} continue
    if {![dict exists $by_name $name]} { error "scan flop $name of release 1.1's chain $index not found" }
    lappend chain [dict get $by_name $name]
  }
  close $in
  if {![llength $chain]} { error "no chain $index in scan_chains.tsv" }
  return $chain
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# Registers and clock gates start where release 1.1 placed them (its final
# DEF, RELEASE_REGISTER_DEF), matched by name, and hold there while the
# logic is placed around them, so that release 1.1's clock tree, which
# the tree stage builds again (clock.tcl), reaches its sinks where it did.
# The legaliser then moves them only as far as their new neighbours ask.
proc release_register_places {} {
  set file $::env(RELEASE_REGISTER_DEF)
  set in [open $file]
  set places [dict create]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+((?:SDFH|DFFH|ICG)\S*)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
      dict set places [string map {\\ {}} $name] [list $x $y $orient]
    }
  }
  close $in
  if {[dict size $places] < 3000} { error "$file: only [dict size $places] registers and clock gates" }
  return $places
}

# The registers and clock gates at the ends of the port paths take release
# 1.1's cells (port_registers.tsv) and keep them: a port arc holds the
# register's clock-to-output, setup and hold times. In a trial, a
# broadcast register left in SDFHx1 RVT, where release 1.1 had a larger
# LVT cell, asked 14 ps more setup time at SS.
proc keep_port_registers {hold} {
  set db [ord::get_db]
  set by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set in [open flow/mpic_tile/port_registers.tsv]
  set count 0
  set changed 0
  while {[gets $in line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] name cell
    if {![dict exists $by_name $name]} { error "no port register $name" }
    set inst [dict get $by_name $name]
    if {[[$inst getMaster] getName] ne $cell} {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} { error "no cell $cell" }
      $inst swapMaster $master
      incr changed
    }
    if {$hold} { $inst setDoNotTouch 1 }
    incr count
  }
  close $in
  puts "port registers and clock gates given release 1.1's cells: $count, $changed of them changed[expr {$hold ? ", and kept" : ""}]"
}

proc place_globally {} {
  set places [release_register_places]
  set block [ord::get_db_block]
  set held {}
  set missing 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFH|ICG)} $master]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $places $name]} { incr missing; continue }
    lassign [dict get $places $name] x y orient
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  puts "registers and clock gates held at release 1.1's places: [llength $held], not found there: $missing"
  if {$missing} { error "$missing registers or clock gates have no place in release 1.1" }
  # the scan chains are stitched after this stage: the cells are kept from
  # the repairs of the placement on
  keep_port_registers 0
  set_opt_config -keep_sizing_vt 1
  global_placement -density $::place_density -timing_driven -routability_driven
  set_opt_config -keep_sizing_vt 0
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# ---------------------------------------------------------------------------
# Port paths
# ---------------------------------------------------------------------------
# Each port path with one end inside the tile takes release 1.1's buffers
# and inverters (port_paths.tsv, from its routed DEF): its input buffer and
# hold cells, or the output driver and the cells before it, with their
# cells and places, and keeps them. With release 1.1's register cells and
# places and its clock tree, the port arcs are then release 1.1's. On the
# trials that left these paths to the repairs, some 340 port paths missed
# release 1.1's setup arc by up to 25 ps while holding its hold arc: each
# hold cell that FF needs costs two to three times its delay at SS, and
# the repairs chose other cells and places than release 1.1's.
proc port_path_table {} {
  set table [dict create]
  set in [open flow/mpic_tile/port_paths.tsv]
  while {[gets $in line] >= 0} {
    if {[string match #* $line]} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
      port {
        lassign $fields - port direction parity
        dict set table $port [dict create direction $direction parity $parity terminals [lrange $fields 4 end] cells {}]
      }
      cell {
        set port [lindex $fields 1]
        dict with table $port { lappend cells [lrange $fields 2 end] }
      }
      default { error "port_paths.tsv: cannot read: $line" }
    }
  }
  close $in
  return $table
}

# The chain of single-fanout buffers (inputs) or buffers and inverters
# (outputs) on a port's path in this netlist, and the path's other end
proc port_chain {bterm} {
  set net [$bterm getNet]
  set chain {}
  set parity 0
  if {[$bterm getIoType] eq "INPUT"} {
    while {1} {
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
      if {[llength $loads] != 1} { return [list fanout $chain {} 0] }
      set iterm [lindex $loads 0]
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
      } else {
        return [list ok $chain $iterm 0]
      }
    }
  }
  while {1} {
    set driver ""
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr others }
    }
    if {$driver eq ""} { return [list undriven $chain {} $parity] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set last [expr {[llength $chain] == 0}]
    if {[regexp {^(BUF|INV)} $master] && [$inst findITerm A] ne "NULL" && (($last && $others == 0) || (!$last && $others == 1))} {
      lappend chain $inst
      if {[string match INV* $master]} { set parity [expr {$parity ^ 1}] }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list ok $chain $driver $parity]
    }
  }
}

proc copy_port_paths {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set copied 0
  set skipped {}
  dict for {port path} [port_path_table] {
    dict with path {}
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    if {[llength $terminals] != 1} { lappend skipped "$port: [llength $terminals] ends"; continue }
    lassign [port_chain $bterm] state chain end chain_parity
    if {$state ne "ok"} { lappend skipped "$port: $state"; continue }
    set end_name [string map {\\ {}} [[$end getInst] getName]]/[[$end getMTerm] getName]
    if {$direction eq "output"} {
      if {$chain_parity != $parity} { lappend skipped "$port: inverts otherwise"; continue }
      if {$end_name ne [lindex $terminals 0]} { lappend skipped "$port: starts at $end_name"; continue }
    }
    # take this netlist's cells off the path
    set port_net [$bterm getNet]
    set end_net [expr {$direction eq "input" ? "" : [$end getNet]}]
    foreach inst $chain {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $iterm disconnect
        if {$net ne $port_net && $net ne $end_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
    if {$direction eq "input"} { $end disconnect }
    # release 1.1's cells, their nets new, the port's and the end's kept
    set nets [dict create $port $port_net]
    set new_nets {}
    foreach cell $cells {
      lassign $cell name master_name x y orient source target
      foreach net_name [list $source $target] {
        if {[dict exists $nets $net_name]} continue
        if {$direction eq "output" && $net_name eq [lindex $cells end 5]} {
          dict set nets $net_name $end_net
          continue
        }
        set net [odb::dbNet_create $block "port_path_$net_name"]
        if {$net eq "NULL"} { error "no net can take the name port_path_$net_name" }
        dict set nets $net_name $net
        lappend new_nets $net
      }
    }
    foreach cell $cells {
      lassign $cell name master_name x y orient source target
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "no cell $master_name" }
      set inst [odb::dbInst_create $block $master "port_path_$name"]
      if {$inst eq "NULL"} { error "no instance can take the name port_path_$name" }
      $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect [dict get $nets $source]
      [$inst findITerm Y] connect [dict get $nets $target]
      $inst setDoNotTouch 1
    }
    if {$direction eq "input"} {
      set last_net [dict get $nets [lindex $cells end end]]
      set owner [$end getInst]
      set kept [$owner isDoNotTouch]
      if {$kept} { $owner setDoNotTouch 0 }
      $end connect $last_net
      if {$kept} { $owner setDoNotTouch 1 }
    }
    foreach net $new_nets { $net setDoNotTouch 1 }
    incr copied
  }
  global_connect
  puts "port paths given release 1.1's buffers and inverters: $copied"
  foreach line $skipped { puts "port path left to the flow: $line" }
}
