# ===========================================================================
# common.tcl             libraries, checks and reports shared by stages
# ===========================================================================

set design    $::env(DESIGN)
set build_dir build/$design
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

source flow/$design/setup.tcl

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
proc read_libraries {{corners SS}} {
  global platform lib_dir design

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$design eq "mpic_top"} {
    read_lef build/mpic_tile/views/mpic_tile.lef
  }

  # Several corners are timed side by side after the clock tree
  set scene {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} { set scene [list -corner $corner] }
    foreach vt {RVT LVT SLVT} {
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    if {$design eq "mpic_top"} {
      read_liberty {*}$scene build/mpic_tile/views/mpic_tile_${corner}.lib
    }
  }
  set_dont_use $::dont_use_cells
}

proc set_layer_values {} {
  global platform
  source $platform/setRC.tcl
  if {[info exists ::signal_wire_layers]} {
    set_wire_rc -signal -layers $::signal_wire_layers
  }
  if {[info exists ::clock_wire_layers]} {
    set_wire_rc -clock -layers $::clock_wire_layers
  }
  run_hook layer_values
}

# ---------------------------------------------------------------------------
# Stage database
# ---------------------------------------------------------------------------
proc load_stage {stage {corners SS}} {
  global build_dir design
  set ::corners $corners
  read_libraries $corners
  read_db $build_dir/$stage/$design.odb
  set_layer_values
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  run_hook repair
}

proc save_stage {stage} {
  global build_dir design
  file mkdir $build_dir/$stage
  write_db  $build_dir/$stage/$design.odb
  write_def $build_dir/$stage/$design.def
  write_verilog $build_dir/$stage/$design.v
}

# A level's settings may replace a step of a stage by a procedure of the
# step's name; without one, the stage's own lines run
proc flow_step {name body} {
  if {[llength [info procs ::$name]]} {
    uplevel #0 [list ::$name]
  } else {
    uplevel 1 $body
  }
}

# Additions of the place-and-route tool to a stage, kept with its other
# settings outside the flow
proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)]} return
  set file $::env(PNR_HOOKS)/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The functional SDC is read with its messages captured: a pattern that
# matches nothing or an exception left empty stops the flow.
proc read_constraints {{file ""}} {
  global design
  if {$file eq ""} {
    # a level's settings may name a flow SDC of their own
    set file [expr {[info exists ::func_constraints] ? $::func_constraints : "constraints/${design}_func.sdc"}]
  }
  with_output_to_variable messages {
    read_sdc $file
  }
  puts -nonewline $messages
  # The fast library lacks a few arcs of the slow one (STA-1122), which the
  # first timing update reports while the SDC is read
  regsub -all -line {^.*STA-1122.*$} $messages {} messages
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $messages]} {
    error "$file: a constraint matches nothing or does not apply"
  }
}

proc check_constrained {} {
  with_output_to_variable messages {
    check_setup -verbose
  }
  puts -nonewline $messages
  if {[regexp {unconstrained endpoint|unclocked register|missing set_input_delay|missing set_output_delay} $messages]} {
    error "timing setup is incomplete: unconstrained endpoint, unclocked register or port without delay"
  }
}

# ---------------------------------------------------------------------------
# Supplies and macros
# ---------------------------------------------------------------------------
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set bad 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"; incr bad
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macro $name leaves the die"; incr bad
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"; incr bad
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "macro $name overlaps $other_name"; incr bad
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$bad} { error "$bad macro placement faults" }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
proc cell_counts {} {
  set counts [dict create cells 0 area 0.0 macro_area 0.0 flops 0 scan 0 clock_gates 0 LVT 0 RVT 0 SLVT 0 physical 0]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      continue
    }
    if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match "SDF*" $name]} { dict incr counts scan }
    if {[string match "ICG*" $name]} { dict incr counts clock_gates }
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L  { dict incr counts LVT }
      *_ASAP7_75t_R  { dict incr counts RVT }
    }
  }
  return $counts
}

proc report_stage {stage {timed 1}} {
  global build_dir design
  set file $build_dir/$stage/summary.rpt
  set counts [cell_counts]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells [dict get $counts cells]

  set out [open $file w]
  puts $out [format "%-22s %s" stage $stage]
  puts $out [format "%-22s %.2f x %.2f um" die [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
  puts $out [format "%-22s %d" cells $cells]
  puts $out [format "%-22s %.1f um2" cell_area [dict get $counts area]]
  puts $out [format "%-22s %d" flops [dict get $counts flops]]
  puts $out [format "%-22s %d" scan_flops [dict get $counts scan]]
  puts $out [format "%-22s %d" clock_gates [dict get $counts clock_gates]]
  foreach vt {LVT RVT SLVT} {
    puts $out [format "%-22s %d (%.1f%%)" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
  }
  puts $out [format "%-22s %.1f um2" macro_area [dict get $counts macro_area]]
  puts $out [format "%-22s %.1f%%" utilisation [expr {100.0 * [dict get $counts area] / ($core_area - [dict get $counts macro_area])}]]
  if {$timed && [info exists ::corners] && [llength $::corners] > 1} {
    foreach corner $::corners {
      puts $out [format "%-22s %.1f ps" setup_wns_$corner [worst_slack -max -scene $corner]]
      puts $out [format "%-22s %.1f ps" setup_tns_$corner [total_negative_slack -max -scene $corner]]
      puts $out [format "%-22s %.1f ps" hold_wns_$corner  [worst_slack -min -scene $corner]]
      puts $out [format "%-22s %.1f ps" hold_tns_$corner  [total_negative_slack -min -scene $corner]]
    }
  } elseif {$timed} {
    puts $out [format "%-22s %.1f ps" setup_wns [worst_slack -max]]
    puts $out [format "%-22s %.1f ps" setup_tns [total_negative_slack -max]]
    puts $out [format "%-22s %.1f ps" hold_wns  [worst_slack -min]]
  }
  close $out

  set in [open $file]
  puts [read $in]
  close $in
}

# Register clock arrivals at each corner, midway between early and late as
# the port budgets take them, with the spread about their mean
proc report_clock_arrivals {file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-8s %-3s registers %5d  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" $name $corner \
        [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}

# Arrival at each tile's clk pin, midway between early and late, against
# the top's own registers. The tile's own latency comes from its routed
# run, since a timing view gives its clock tree delay only to the timer.
proc pin_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc report_level_clocks {file} {
  set tile_latency {}
  set in [open build/mpic_tile/final/clock_arrivals.rpt]
  foreach line [split [read $in] \n] {
    if {[regexp {^clk\s+(\S+)\s+registers\s+\d+\s+mean\s+([0-9.]+)} $line -> corner mean]} {
      dict set tile_latency $corner $mean
    }
  }
  close $in

  set out [open $file w]
  set registers [::clock_arrival::sinks clk]
  foreach corner $::corners {
    set times [dict values [dict get $registers $corner]]
    set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set pins {}
    foreach pin [get_pins -hierarchical u_tile_*/clk] {
      lappend pins [pin_arrival $pin $corner]
    }
    set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    set leaves [expr {$pin_mean + [dict get $tile_latency $corner]}]
    puts $out [format "%s tile pins %2d  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" $corner [llength $pins] \
      $pin_mean [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
    puts $out [format "%s tile leaves mean %6.1f (pin %6.1f + tile %6.1f), top registers mean %6.1f, apart %5.1f ps" $corner \
      $leaves $pin_mean [dict get $tile_latency $corner] $top_mean [expr {$top_mean - $leaves}]]
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
