# ===========================================================================
# setup_eco.tcl          release 2.0 tile: last setup misses of the routed tile
# ===========================================================================
# A scripted ECO on the routed tile after the swap stage. The tile's
# timing views and the flat timing check read the flow's own extraction,
# and on the tile of the build of 6fd5d9c that extraction left a register
# path at -0.02 ps at SS (the sign-off's extraction read +0.98 ps): the
# top then failed its minimum period on every tile clock pin by 0.02 ps,
# and the flat run at SS by as much. The routed repair had aimed at 10 ps
# and stopped there, since a miss under its resolution counts as met.
#
# The ECO steps cells on the paths under the margin to a faster threshold
# of the same footprint, so no cell moves and no wire changes: flops stay
# RVT (fast_flops), and the clock tree, clock gates, port drivers and the
# scan_en and test_mode trees are held by the swap stage's rules, which
# this stage follows. Hold at FF must stay at or above the tile's hold
# margin, or at its value before the ECO where that was lower, and the
# stage fails otherwise. It writes the eco stage's database again.

source flow/lib/common.tcl

# The margin on the flow's extraction at SS: the views and the flat check
# need no miss there, and each step to a faster threshold costs leakage.
# At 3 ps (build of 4776b43) the ECO stepped 66 cells for +0.87 ps, and
# the tile's leakage rose from 0.1992 to 0.2016 mW at SS, past its goal.
set margin 0.3
set ::clock_tree_built 1
load_stage eco {SS FF}
unset_dont_use $dont_use_cells
set_dont_use $fast_flops

set work $build_dir/eco/setup_eco
file mkdir $work
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/$design.spef
read_spef $work/$design.spef

# Cells the swap stage holds keep their cells here too
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set hold_it [expr {[string match ICG* $master] || [string match port_* $name] || [string match clk* $name]}]
  foreach iterm [$inst getITerms] {
    if {$hold_it} break
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[$net getSigType] eq "CLOCK"} { set hold_it 1; break }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { set hold_it 1; break }
    }
  }
  if {$hold_it} { lappend held $inst }
}
set held_names {}
foreach inst $held { lappend held_names [$inst getName] }
foreach port {scan_en test_mode} {
  foreach pin [get_fanout -from [get_ports $port] -only_cells -levels 100] {
    lappend held_names [get_full_name $pin]
  }
}
set kept [lsort -unique $held_names]
foreach name $kept {
  set db_inst [[ord::get_db_block] findInst $name]
  if {$db_inst ne "NULL"} { $db_inst setDoNotTouch 1 }
}

set setup_before [worst_slack -max -scene SS]
set hold_before  [worst_slack -min -scene FF]
set cells_before [dict create]
foreach inst [get_cells *] { dict set cells_before [get_full_name $inst] [get_property $inst ref_name] }
puts [format "setup ECO: before, setup %.2f ps at SS, hold %.2f ps at FF, %d cells held" \
  $setup_before $hold_before [llength $kept]]

if {$setup_before < $margin} {
  repair_timing -setup -setup_margin $margin -sequence vt_swap -match_cell_footprint -skip_cell_moves
}

set setup_after [worst_slack -max -scene SS]
set hold_after  [worst_slack -min -scene FF]
set changed 0
set out [open $work/changes.tsv w]
puts $out "instance\tbefore\tafter"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {![dict exists $cells_before $name]} { error "setup ECO: new cell $name" }
  if {[dict get $cells_before $name] ne $cell} {
    puts $out "$name\t[dict get $cells_before $name]\t$cell"
    incr changed
  }
}
close $out
if {[llength [get_cells *]] != [dict size $cells_before]} { error "setup ECO: the cell count changed" }
foreach name $kept {
  set db_inst [[ord::get_db_block] findInst $name]
  if {$db_inst ne "NULL"} { $db_inst setDoNotTouch 0 }
}
puts [format "setup ECO: after, setup %.2f ps at SS, hold %.2f ps at FF; %d cells stepped (%s)" \
  $setup_after $hold_after $changed $work/changes.tsv]

if {$setup_after < 0.0} { error [format "setup ECO: setup %.2f ps at SS after the ECO" $setup_after] }
if {$hold_after < min($hold_margin, $hold_before)} {
  error [format "setup ECO: hold %.2f ps at FF after the ECO, below %.2f ps" $hold_after [expr {min($hold_margin, $hold_before)}]]
}
save_stage eco
