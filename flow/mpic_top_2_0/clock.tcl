# ===========================================================================
# clock.tcl              release 2.0 top: clock gates split by sink cluster,
#                        then release 1.0's trees
# ===========================================================================
# A clock gate whose enable is reached from an input port must have its
# clock pin within its own fan-out's delay of its sinks: the port's budget
# counts from the registers' mean clock arrival, so every picosecond of
# tree below the gate is taken from the enable path. In the first routed
# top (build of commit 0b6dc6c) the gate of the loader's active
# configuration, group 0, had 64 registers in two clusters 280 um apart
# (bits 0 to 11, the batch count, beside the loader in the west strip;
# bits 12 to 63 in the centre column channel, beside the tiles that read
# them). The tree below the gate spanned both, six buffer levels and
# 183 ps, so the gate's clock pin was reached at 253 ps against 436 ps at
# its registers, and pix_valid missed its enable by 20.5 ps at SS.
#
# Here each such gate whose registers lie in clusters more than
# gate_split_distance apart is split before the tree is built: a second
# gate of the same cell, on the same clock, enable and test enable nets,
# drives the far cluster, and each gate is placed at its cluster's centre.
# The distribution across the die then lies in the tree ahead of the
# gates, which the tree builder balances with the rest of the top's
# registers, and each gate keeps only its cluster's own fan-out below it.
# Both gates open on the same enable, so each register sees the same
# clock edges as before.

set gate_split_ports    {pix_valid prior_valid res_ready}
set gate_split_distance 100.0

proc gate_from_ports {inst} {
  set ena [get_pins -of_objects $inst -filter "lib_pin_name==ENA"]
  foreach start [get_fanin -to $ena -startpoints_only] {
    if {[get_property $start is_port] && [lsearch -exact $::gate_split_ports [get_name $start]] >= 0} {
      return 1
    }
  }
  return 0
}

# Two clusters by k-means from the two sinks farthest apart
proc sink_clusters {points} {
  lassign [lindex $points 0] - ax ay
  set far 0
  foreach p $points { lassign $p - x y; set d [expr {hypot($x - $ax, $y - $ay)}]; if {$d >= $far} { set far $d; set a $p } }
  lassign $a - ax ay
  set far 0
  foreach p $points { lassign $p - x y; set d [expr {hypot($x - $ax, $y - $ay)}]; if {$d >= $far} { set far $d; set b $p } }
  lassign $b - bx by
  for {set round 0} {$round < 20} {incr round} {
    set one {}; set two {}
    foreach p $points {
      lassign $p - x y
      if {hypot($x - $ax, $y - $ay) <= hypot($x - $bx, $y - $by)} { lappend one $p } else { lappend two $p }
    }
    lassign [centre $one] ax ay
    lassign [centre $two] bx by
  }
  return [list $one $two [expr {hypot($ax - $bx, $ay - $by)}]]
}

proc centre {points} {
  set sx 0.0; set sy 0.0
  foreach p $points { lassign $p - x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc place_at {inst xy} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $xy x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc split_port_gates {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  foreach inst [get_cells -hierarchical -filter "ref_name=~ICG*"] {
    if {![gate_from_ports $inst]} continue
    set gate [$block findInst [get_full_name $inst]]
    set gated [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getInst] eq $gate} continue
      lassign [$iterm getAvgXY] - x y
      lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $points] < 2} continue
    lassign [sink_clusters $points] near far apart
    if {[llength $near] < [llength $far]} { lassign [list $far $near] near far }
    puts [format "gate %s: %d registers, clusters of %d and %d, %.1f um apart" \
      [$gate getName] [llength $points] [llength $near] [llength $far] $apart]
    if {$apart <= $::gate_split_distance || [llength $near] == 0 || [llength $far] == 0} continue

    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split"]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$iterm isOutputSignal]} continue
      [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set branch [odb::dbNet_create $block "[$gated getName]_split"]
    $branch setSigType CLOCK
    [$clone findITerm GCLK] connect $branch
    foreach p $far {
      set iterm [lindex $p 0]
      $iterm disconnect
      $iterm connect $branch
    }
    place_at $gate [centre $near]
    place_at $clone [centre $far]
    lassign [centre $near] nx ny
    lassign [centre $far] fx fy
    puts [format "  split: %s keeps %d at (%.1f, %.1f); %s drives %d at (%.1f, %.1f)" \
      [$gate getName] [llength $near] $nx $ny [$clone getName] [llength $far] $fx $fy]
    incr split
  }
  global_connect
  puts "clock gates split: $split"
}

split_port_gates

source flow/mpic_top_1_0/clock.tcl
