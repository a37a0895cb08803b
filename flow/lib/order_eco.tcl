# ===========================================================================
# order_eco.tcl          functional ECO on the routed release tile
# ===========================================================================

source flow/lib/common.tcl

set ::clock_tree_built 1
set ::corners {SS FF}
read_libraries $::corners
read_db $::env(RELEASE_DB)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints
set_propagated_clock [all_clocks]
run_hook repair
unset_dont_use $dont_use_cells
set_dont_use $eco_dont_use
file mkdir $build_dir/eco

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_spef $::env(RELEASE_SPEF)
foreach corner $corners {
  puts [format "release, %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# ---------------------------------------------------------------------------
# Select netlist
# ---------------------------------------------------------------------------
# Each cell of the synthesized selects: name, master and pin connections
set in [open $::env(ECO_NETLIST)]
set text [read $in]
close $in
set new_cells {}
foreach {all master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    lappend pins $pin [string trim $net]
  }
  lappend new_cells [list $name $master $pins]
}
if {[llength $new_cells] == 0} { error "no cells in $::env(ECO_NETLIST)" }
if {[regexp {\n\s*assign\s} $text]} { error "$::env(ECO_NETLIST) has assignments, which the ECO cannot place" }

# Reset gate inputs of the release, by result bit
set held_nets {}
set gate_pins {}
set in [open $::env(ECO_MAP_DIR)/result_inputs.tsv]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] bit gate pin net inverted
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} { error "no reset gate $gate of result bit $bit" }
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne $net} { error "result bit $bit: $gate/$pin is not on $net" }
  dict set held_nets $bit [$iterm getNet]
  dict set gate_pins $bit $iterm
}
close $in
if {[dict size $held_nets] != 64} { error "[dict size $held_nets] result bits in the map, wanted 64" }

# ---------------------------------------------------------------------------
# Insert
# ---------------------------------------------------------------------------
# Reroute from the release's global routes, so that only the nets touched
# here are routed again
global_route -start_incremental

set net_of {}
proc eco_net {name} {
  global block net_of held_nets
  if {[regexp {^held\[(\d+)\]$} $name -> bit]} { return [dict get $held_nets $bit] }
  if {![dict exists $net_of $name]} {
    regsub -all {[^A-Za-z0-9]+} $name _ clean
    set net [odb::dbNet_create $block eco_order[string trimright _$clean _]]
    if {$net eq "NULL"} { error "net eco_order_$clean exists" }
    dict set net_of $name $net
  }
  dict get $net_of $name
}

set created {}
set index 0
foreach cell $new_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master eco_order_$index]
  if {$inst eq "NULL"} { error "instance eco_order_$index exists" }
  incr index
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$master_name has no pin $pin" }
    $iterm connect [eco_net $net_name]
  }
  lappend created $inst
}

# Each reset gate takes its bit of the new order in place of the register
dict for {bit iterm} $gate_pins {
  $iterm disconnect
  $iterm connect [eco_net "ordered\[$bit\]"]
}
foreach name [dict keys $net_of] {
  set net [dict get $net_of $name]
  if {[$net getITermCount] < 2} { error "net [$net getName] has [$net getITermCount] pins" }
}
puts "inserted [llength $created] cells and [dict size $net_of] nets on 64 result bits"

# ---------------------------------------------------------------------------
# Room
# ---------------------------------------------------------------------------
# The release fills every free site. Fillers are removed in a window around
# the reset gates, grown until it frees three times the new cells' area.
set new_area 0.0
foreach inst $created {
  set master [$inst getMaster]
  set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set xs {}
set ys {}
dict for {bit iterm} $gate_pins {
  set box [[$iterm getInst] getBBox]
  lappend xs [$box xMin]
  lappend ys [$box yMin]
}
set window_x0 [tcl::mathfunc::min {*}$xs]
set window_y0 [tcl::mathfunc::min {*}$ys]
set window_x1 [tcl::mathfunc::max {*}$xs]
set window_y1 [tcl::mathfunc::max {*}$ys]
set center_x [expr {($window_x0 + $window_x1) / 2}]
set center_y [expr {($window_y0 + $window_y1) / 2}]

set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { lappend fillers $inst }
}

set grow 0
while 1 {
  set margin [expr {$grow * $dbu}]
  set x0 [expr {$window_x0 - $margin}]
  set y0 [expr {$window_y0 - $margin}]
  set x1 [expr {$window_x1 + $margin}]
  set y1 [expr {$window_y1 + $margin}]
  set inside {}
  set free_area 0.0
  foreach inst $fillers {
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend inside $inst
      set free_area [expr {$free_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
  }
  if {$free_area >= 3.0 * $new_area} break
  incr grow
  if {$grow > 60} { error "no room for [format %.1f $new_area] um2 of new cells near the result register" }
}
puts [format "window %.2f %.2f %.2f %.2f um: %d fillers of %.1f um2 removed for %.1f um2 of new cells" \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
  [llength $inside] $free_area $new_area]

set out [open $build_dir/eco/removed_fillers.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $inside] {
  puts $out [$inst getName]
}
close $out
foreach inst $inside {
  odb::dbInst_destroy $inst
}

# ---------------------------------------------------------------------------
# Place
# ---------------------------------------------------------------------------
# Each new cell starts at the mean of the cells it shares nets with, and
# the legalizer moves only the new cells: every release cell is locked for
# the step and gets its own status back after it.
set held_status {}
foreach inst [$block getInsts] {
  if {$inst in $created} continue
  dict set held_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

foreach pass {1 2} {
  foreach inst $created {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {$pass == 1 && $other_inst in $created} continue
        set box [$other_inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    } elseif {$pass == 1} {
      $inst setLocation $center_x $center_y
    }
    $inst setPlacementStatus PLACED
  }
}

detailed_placement -max_displacement 40
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held_status $name]} {
    $inst setPlacementStatus [dict get $held_status $name]
  }
}
check_placement -verbose

set outside 0
foreach inst $created {
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} { incr outside }
}
if {$outside} { error "$outside new cells were placed outside the window of removed fillers" }

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# The held nets gained loads and lost their reset gate, so their wires are
# routed again with the new nets
set touched [dict values $held_nets]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
                       -top_routing_layer [lindex [split $signal_layers -] end]]
detailed_route -output_drc $build_dir/eco/route_drc.rpt {*}$route_layers -verbose 1

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------
# Repair runs only where the extracted timing of the changed tile falls
# short of the margins that the release's own routed repair keeps
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco/${design}_routed.spef
read_spef $build_dir/eco/${design}_routed.spef
set setup_short 0
set hold_short 0
foreach corner $corners {
  report_checks -path_delay max -scene $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/eco/setup_paths_routed_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 10 -digits 1 > $build_dir/eco/hold_paths_routed_$corner.rpt
  set setup [worst_slack -max -scene $corner]
  set hold  [worst_slack -min -scene $corner]
  puts [format "changed, %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  if {$setup < $eco_setup_margin} { set setup_short 1 }
  if {$hold < 0} { set hold_short 1 }
}
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -violators
}
if {[regexp {VIOLATED} $electrical]} {
  puts -nonewline $electrical
  error "slew or capacitance limits missed after the ECO route"
}

# The new selects load the parameter registers' outputs, which also start
# the solver's longest paths. Setup is mended by threshold swaps of the
# same footprint, so that no cell moves and no wire changes.
if {$setup_short} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -match_cell_footprint -skip_cell_moves
}

# Hold cells, where any end misses, are placed with every other cell locked
if {$hold_short} {
  foreach inst [$block getInsts] {
    dict set held_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves
  detailed_placement -max_displacement 40
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $held_status $name]} {
      $inst setPlacementStatus [dict get $held_status $name]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco/route_drc_hold.rpt {*}$route_layers -verbose 1
}
foreach corner $corners {
  puts [format "repaired, %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose
check_supplies

set out [open $build_dir/eco/inserted.txt w]
foreach inst $created {
  set location [$inst getLocation]
  puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
close $out

save_stage eco
report_stage eco
