# ===========================================================================
# scan_stitch.tcl        scan chains by location
# ===========================================================================

source flow/lib/common.tcl

load_stage global_place

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Flops by clock domain
# ---------------------------------------------------------------------------
# A flop's domain is the clock port reached from its CLK pin back through
# clock gates and buffers.
proc clock_root {net} {
  while {1} {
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
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} { error "[$inst getName] has no clock port" }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# A domain's flops are cut into vertical bands of equal count, one chain
# each, west to east. A chain runs down the west half of its band and back
# up the east half, so that both of its ends lie at the pin edge.
proc order_band {flops pin_edge} {
  set flops [lsort -integer -index 0 $flops]
  set half  [expr {[llength $flops] / 2}]
  set west  [lsort -integer -index 1 [lrange $flops 0 $half-1]]
  set east  [lsort -integer -index 1 [lrange $flops $half end]]
  if {$pin_edge eq "north"} {
    return [concat [lreverse $west] $east]
  }
  return [concat $west [lreverse $east]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output was tied low in the netlist: its tie cell and any buffers
# behind it go once nothing else reads them.
proc release_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq ""} break
    set inst [$driver getInst]
    set next "NULL"
    set input [$inst findITerm A]
    if {$input ne "NULL"} { set next [$input getNet] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
set chain_index $scan_first_chain
set report {}
foreach {clock count} $scan_chains {
  if {![dict exists $domains $clock]} { error "no scan flops on $clock" }
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  set total [llength $flops]

  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    set chain [order_band [lrange $flops $first $last] $scan_pin_edge]
    # a level's settings may give each chain's flops and order
    if {[llength [info procs ::scan_chain_order]]} {
      set chain [::scan_chain_order $chain_index $flops]
    }

    # A chain must not end on the first stage of a synchroniser: the last
    # flop that is none moves to the end.
    set tail [llength $chain]
    while {$tail > 0 && [string match $sync_first_stage [[lindex $chain $tail-1 2] getName]]} {
      incr tail -1
    }
    if {$tail == 0} { error "chain $chain_index holds only synchroniser stages" }
    if {$tail < [llength $chain]} {
      set chain [concat [lreplace $chain $tail-1 $tail-1] [list [lindex $chain $tail-1]]]
    }

    set previous [port_net "scan_in\[$chain_index\]"]
    foreach flop $chain {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    release_output "scan_out\[$chain_index\]"
    [$block findBTerm "scan_out\[$chain_index\]"] connect $previous

    lappend report [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain_index $clock [llength $chain] \
      [[lindex $chain 0 2] getName] [[lindex $chain end 2] getName]]
    incr chain_index
  }
}

set unstitched 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr unstitched }
}
if {$unstitched} { error "$unstitched scan flops are left off the chains" }

file mkdir $build_dir/scan_stitch
set out [open $build_dir/scan_stitch/chains.rpt w]
puts $out [join $report \n]
close $out
puts [join $report \n]

check_constrained
check_supplies
if {$design eq "mpic_top"} {
  check_macros
}
save_stage scan_stitch
report_stage scan_stitch
