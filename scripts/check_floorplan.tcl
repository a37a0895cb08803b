# ===========================================================================
# check_floorplan.tcl    placed design against floorplan and scan targets
# ===========================================================================

set design $::env(DESIGN)
set stage  $::env(CHECK_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$design/setup.tcl

set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}
proc pass {text} {
  puts "ok:   $text"
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "mpic_top"} {
  read_lef build/mpic_tile/views/mpic_tile.lef
}
read_def build/$design/$stage/$design.def

if {[info exists ::env(CHECK_EDIT)]} {
  puts "applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { global dbu; expr {double($value) / $dbu} }

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set top_layer [dict get {mpic_tile M5 mpic_top M7} $design]
proc layer_number {name} { string range $name 1 end }

foreach {label range} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $range -] 1]
  if {[layer_number $highest] > [layer_number $top_layer]} {
    fail "$label routing reaches $highest, above $top_layer"
  } else {
    pass "$label routing $range, within $top_layer"
  }
}

set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} { incr high_pins }
    }
  }
}
if {$high_pins} { fail "$high_pins signal pin shapes above $top_layer" } else { pass "signal pins on $top_layer or below" }

# ---------------------------------------------------------------------------
# Pin edges
# ---------------------------------------------------------------------------
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

if {$design eq "mpic_tile"} {
  set expected_sides [list north [concat {*}$pin_groups]]
} else {
  set expected_sides $pin_sides
}

set misplaced 0
set unmatched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $expected_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge }
    }
  }
  if {$side eq ""} { lappend unmatched $name; continue }
  set actual [pin_edge $bterm]
  if {$actual ne $side} {
    incr misplaced
    if {$misplaced <= 5} { fail "pin $name on the $actual edge, wanted $side" }
  }
}
if {[llength $unmatched]} { fail "pins without an edge in the settings: [lrange $unmatched 0 4]" }
if {!$misplaced && ![llength $unmatched]} { pass "every signal pin on its edge" }

# Tile pin groups in order west to east
if {$design eq "mpic_tile"} {
  set previous_max -1
  set previous_group ""
  foreach group $pin_groups {
    set xs {}
    foreach bterm [$block getBTerms] {
      foreach pattern $group {
        if {[string match $pattern [$bterm getName]]} { lappend xs [[$bterm getBBox] xMin] }
      }
    }
    if {![llength $xs]} { fail "pin group {$group} is empty"; continue }
    set lo [tcl::mathfunc::min {*}$xs]
    if {$lo <= $previous_max} { fail "pin group {$group} is not east of {$previous_group}" }
    set previous_max [tcl::mathfunc::max {*}$xs]
    set previous_group $group
  }
  pass "pin groups checked in order west to east"
}

# ---------------------------------------------------------------------------
# Size and utilisation
# ---------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  if {[string match "TAPCELL*" [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
if {$outside} { fail "$outside cells outside the core" } else { pass "every cell inside the core" }

set die_w [um [$die dx]]
set die_h [um [$die dy]]
if {$design eq "mpic_tile"} {
  set ratio [expr {$die_h / $die_w}]
  if {abs($ratio / (114.0 / 54.0) - 1.0) > 0.05} {
    fail [format "die %.2f x %.2f um, height over width %.3f, wanted 2.11 within 5%%" $die_w $die_h $ratio]
  } else {
    pass [format "die %.2f x %.2f um, height over width %.3f" $die_w $die_h $ratio]
  }
  if {$stage eq "scan_swap"} {
    set measured [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
    if {abs($measured - $utilisation) > 0.01} {
      fail [format "utilisation after scan %.1f%%, wanted %.0f%% within 1%%" [expr {100 * $measured}] [expr {100 * $utilisation}]]
    } else {
      pass [format "utilisation after scan %.1f%%" [expr {100 * $measured}]]
    }
  }
} else {
  set ratio [expr {$die_w / $die_h}]
  if {$ratio < 2.0 || $ratio > 2.4} {
    fail [format "die %.2f x %.2f um, %.2f to 1, wanted about 2.2 to 1" $die_w $die_h $ratio]
  } else {
    pass [format "die %.2f x %.2f um, %.2f to 1" $die_w $die_h $ratio]
  }
}

# ---------------------------------------------------------------------------
# Tiles: orientation, channels and keep-outs
# ---------------------------------------------------------------------------
if {$design eq "mpic_top"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    dict set tiles $index $inst
  }
  if {[dict size $tiles] != 16} { fail "[dict size $tiles] tiles, wanted 16" }

  set bad_orient 0
  dict for {index inst} $tiles {
    set wanted [expr {$index % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      incr bad_orient
      fail "tile $index is [$inst getOrient], wanted $wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "tile $index is not fixed" }
  }
  if {!$bad_orient} { pass "south row R0, north row MX" }

  # columns west to east, row 0 south of row 1, channels at most 10 um
  set widest 0.0
  for {set column 0} {$column < 8} {incr column} {
    set south [[dict get $tiles [expr {2 * $column}]] getBBox]
    set north [[dict get $tiles [expr {2 * $column + 1}]] getBBox]
    if {[$south xMin] != [$north xMin]} { fail "column $column tiles are not aligned" }
    set gap [um [expr {[$north yMin] - [$south yMax]}]]
    if {$gap <= 0 || $gap > 10.0} { fail [format "row channel in column %d is %.2f um" $column $gap] }
    set widest [expr {max($widest, $gap)}]
    if {$column > 0 && $column != 4} {
      set west [[dict get $tiles [expr {2 * ($column - 1)}]] getBBox]
      set gap [um [expr {[$south xMin] - [$west xMax]}]]
      if {$gap <= 0 || $gap > 10.0} { fail [format "channel west of column %d is %.2f um" $column $gap] }
      set widest [expr {max($widest, $gap)}]
    }
  }
  pass [format "tile channels at most %.2f um" $widest]

  # keep-out ring: a blockage covers each tile and its halo, and no cell enters it
  set halo [expr {round($tile_halo * $dbu)}]
  set rings {}
  dict for {index inst} $tiles {
    set box [$inst getBBox]
    set ring [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [lindex $ring 0] && [$area yMin] <= [lindex $ring 1] && [$area xMax] >= [lindex $ring 2] && [$area yMax] >= [lindex $ring 3]} {
        set covered 1
      }
    }
    if {!$covered} { fail "tile $index has no keep-out of $tile_halo um" }
    lappend rings $ring
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach ring $rings {
      lassign $ring x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { incr intruders }
    }
  }
  if {$intruders} { fail "$intruders cells inside tile keep-outs" } else { pass "tile keep-outs clear" }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Scan inputs reached from a net through buffers and inverters (clock
# inverters too, which the setup repair also takes for data), and whether
# the chain's scan output is reached.
proc chain_loads {net output} {
  set found {}
  set ends 0
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} { set ends 1 }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      }
    }
  }
  list $found $ends
}

if {$stage in {scan_stitch detail_place}} {
  set on_chain {}
  set index $scan_first_chain
  foreach {clock count} $scan_chains {
    for {set c 0} {$c < $count} {incr c} {
      set input  "scan_in\[$index\]"
      set output "scan_out\[$index\]"
      set net [[$block findBTerm $input] getNet]
      set length 0
      set clocks {}
      set last ""
      while {1} {
        lassign [chain_loads $net $output] loads ends
        if {$ends && ![llength $loads]} break
        if {[llength $loads] != 1} {
          fail "chain $index splits or stops after $length flops"
          break
        }
        set flop [lindex $loads 0]
        if {[dict exists $on_chain [$flop getName]]} { fail "chain $index loops at [$flop getName]"; break }
        dict set on_chain [$flop getName] $index
        lappend clocks [clock_root [[$flop findITerm CLK] getNet]]
        set last [$flop getName]
        incr length
        set net [[$flop findITerm QN] getNet]
      }
      set clocks [lsort -unique $clocks]
      if {$clocks ne [list $clock]} {
        fail "chain $index runs on {$clocks}, wanted $clock"
      } elseif {[string match $sync_first_stage $last]} {
        fail "chain $index ends on the synchroniser stage $last"
      } else {
        pass "chain $index: $length flops on $clock"
      }
      incr index
    }
  }

  set left 0
  set async 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master] && ![dict exists $on_chain [$inst getName]]} { incr left }
    if {[string match "DFFASRHQN*" $master]} { incr async }
  }
  if {$left} { fail "$left scan flops on no chain" } else { pass "every scan flop on one chain" }
  set wanted_async [expr {$design eq "mpic_top" ? 4 : 0}]
  if {$async != $wanted_async} {
    fail "$async asynchronous-reset flops off the chains, wanted $wanted_async"
  } else {
    pass "$async reset synchroniser flops off the chains"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures} {
  error "floorplan check of $design at $stage: $failures failures"
}
puts "floorplan check of $design at $stage: passed"
