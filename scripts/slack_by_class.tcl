# ===========================================================================
# slack_by_class.tcl     cells, leakage and setup slack by threshold class
# ===========================================================================
# Reads one stage of a tile (CLASS_STAGE, from build/mpic_tile of the
# folder it runs in) at SS with the level's flow constraints, on placement
# estimates, or on CLASS_SPEF where given, and writes to CLASS_OUT:
#
# - cells and leakage at SS by threshold class and kind (clock network:
#   clock gates and the tree's buffers; flops; logic), the leakage of each
#   cell taken from the flavour table (CLASS_TABLE, scripts/vt_table.py);
# - the logic cells of each class by the worst setup slack at their
#   outputs, in bins, with their leakage.
#
# Fillers and taps are left out. A cell that the table lacks stops the run.

source flow/lib/common.tcl

set stage $::env(CLASS_STAGE)
if {$stage in {cts global_route detail_route eco final}} {
  set ::clock_tree_built 1
}
load_stage $stage
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
} elseif {$stage in {detail_route eco final}} {
  error "a routed stage needs CLASS_SPEF"
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# leakage at SS, pW, by cell
set leak [dict create]
set in [open $::env(CLASS_TABLE)]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] cell base flavour leak_ss
  dict set leak $cell $leak_ss
}
close $in

set bins {0 15 30 60 120 1e9}
set binned [dict create]
set cells [dict create]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  switch -glob $master {
    *_ASAP7_75t_SL { set class SLVT }
    *_ASAP7_75t_L  { set class LVT }
    *_ASAP7_75t_R  { set class RVT }
    default        { error "no threshold class for $master" }
  }
  if {![dict exists $leak $master]} { error "no leakage for $master in $::env(CLASS_TABLE)" }
  set name [$inst getName]
  if {[string match ICG* $master] || [regexp {^(clkbuf|clkload|cts)} $name]} {
    set kind "clock network"
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    set kind flops
  } else {
    set kind logic
  }
  set pw [dict get $leak $master]
  dict lappend cells "$class|$kind" $pw
  if {$kind ne "logic"} continue
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  set bin 0
  while {$bin < [llength $bins] - 2 && $worst >= [lindex $bins [expr {$bin + 1}]]} { incr bin }
  if {$worst < 0} { set bin -1 }
  dict lappend binned "$class|$bin" $pw
}

set out [open $::env(CLASS_OUT) w]
puts $out "# $design $stage at SS, flow constraints[expr {[info exists ::env(CLASS_SPEF)] ? ", $::env(CLASS_SPEF)" : ", estimated wires"}]"
puts $out [format "%-5s %-14s %7s %10s" class kind cells uW]
set total 0.0
foreach class {SLVT LVT RVT} {
  foreach kind {"clock network" flops logic} {
    if {![dict exists $cells "$class|$kind"]} continue
    set list [dict get $cells "$class|$kind"]
    set sum [expr {[tcl::mathop::+ {*}$list] / 1e6}]
    set total [expr {$total + $sum}]
    puts $out [format "%-5s %-14s %7d %10.2f" $class $kind [llength $list] $sum]
  }
}
puts $out [format "%-5s %-14s %7s %10.2f" all "" "" $total]
puts $out ""
puts $out "logic cells by the worst setup slack at their outputs (ps): count, uW"
set header [format "%-5s %14s" class "< 0"]
for {set bin 0} {$bin < [llength $bins] - 1} {incr bin} {
  set low [lindex $bins $bin]
  set high [lindex $bins [expr {$bin + 1}]]
  append header [format " %14s" [expr {$high > 1e8 ? ">= $low" : "$low-$high"}]]
}
puts $out $header
foreach class {SLVT LVT RVT} {
  set line [format "%-5s" $class]
  for {set bin -1} {$bin < [llength $bins] - 1} {incr bin} {
    set list [expr {[dict exists $binned "$class|$bin"] ? [dict get $binned "$class|$bin"] : {}}]
    set sum [expr {[llength $list] ? [tcl::mathop::+ {*}$list] / 1e6 : 0.0}]
    append line [format " %6d %7.2f" [llength $list] $sum]
  }
  puts $out $line
}
puts $out [format "worst setup slack %.1f ps" [worst_slack -max]]
close $out
set in [open $::env(CLASS_OUT)]
puts [read $in]
close $in
