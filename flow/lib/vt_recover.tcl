# ===========================================================================
# vt_recover.tcl         leakage recovery by threshold swaps, one pass
# ===========================================================================
# Release 1.2 moves logic cells of a routed release level to a higher
# threshold where their paths have slack. A swap keeps the cell's
# footprint, so no cell moves and no wire changes. The stage runs as passes,
# one session each, every one on the release's routed database and SPEF:
#
#   search  functional mode at SS: reads the release's figures, ranks the
#           candidates by leakage saved per picosecond of slack used, and
#           takes them one at a time, keeping a swap only if the rules hold
#   check   one mode at one corner: applies the swaps kept so far, judges
#           each against the rules there, and takes back those that break
#           one, until none does; with RECOVER_VERIFY set it takes nothing
#           back and fails if any swap breaks a rule
#
# The rules, each against the release's own figure:
#   setup       every signal pin of a swapped cell keeps at least 15 ps of
#               setup slack at SS, OCV and uncertainty in; an endpoint that
#               had less than 15 ps loses no slack
#   transition  every pin on a swapped cell's output net keeps its slew
#               within 90% of the Liberty limit at SS, or no worse than in
#               the release where it had less margin
#   capacitance the new cell's output limits equal the old one's and its
#               input pins load their nets no more, so no net's load or
#               limit moves the wrong way
#   hold        a swapped flop keeps its hold slack at FF at no less than
#               the lesser of its release value and 5 ps
#
# At the tile's ports the SDC's delays are the tile's budgets. Clock tree
# cells, clock gates, the synchronisers' flops, taps, tie cells and fillers
# keep their cells.

source flow/lib/common.tcl
source flow/$design/recover.tcl

set pass      $::env(RECOVER_PASS)
set mode      $::env(RECOVER_MODE)
set corner    $::env(RECOVER_CORNER)
set work_dir  $::env(RECOVER_DIR)
set swaps_in  [expr {[info exists ::env(RECOVER_SWAPS_IN)] ? $::env(RECOVER_SWAPS_IN) : ""}]
set swaps_out $::env(RECOVER_SWAPS_OUT)
set table     $::env(RECOVER_TABLE)
# A verifying check may take nothing back: it fails instead
set verify    [expr {[info exists ::env(RECOVER_VERIFY)] && $::env(RECOVER_VERIFY)}]

if {$pass ni {search check}} { error "RECOVER_PASS $pass: search or check" }
if {$pass eq "search" && ($mode ne "func" || $corner ne "SS")} { error "the search runs in func mode at SS" }

# Figures of the rules, in ps
set setup_floor    15.0
set slew_share     0.9
# A stricter share may be given to see the transition rule reject swaps
# (make test-recover-transition); a looser one is refused
if {[info exists ::env(RECOVER_SLEW_SHARE)]} {
  set slew_share $::env(RECOVER_SLEW_SHARE)
  if {![string is double -strict $slew_share] || $slew_share > 0.9 || $slew_share <= 0} {
    error "RECOVER_SLEW_SHARE $slew_share: a share above 0 and at most 0.9"
  }
}
set hold_floor     5.0
# Slack and slew figures agree to this, in ps, between two readings of one state
set tolerance      0.001

file mkdir $work_dir
set log_name "$pass.$mode.$corner"
set report [open $work_dir/$log_name.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# ---------------------------------------------------------------------------
# Release level
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
set ::corners [list $corner]

# Two scenes of the pass's corner, the same Liberty in each: one with the
# release's parasitics as the sign-off extracts them, which the sign-off
# times with, and one with the flow's own extraction of the routed level,
# which the level's timing views and the flat timing check read. The two
# differ by up to 19 ps on a path, in either direction, so every rule is
# judged at the worse of the two.
proc read_pass_libraries {corner} {
  global platform lib_dir design
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$design eq "mpic_top"} {
    read_lef build/mpic_tile/views/mpic_tile.lef
  }
  define_corners signoff flow
  foreach scene {signoff flow} {
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    if {$design eq "mpic_top"} {
      read_liberty -corner $scene build/mpic_tile/views/mpic_tile_${corner}.lib
    }
  }
}
read_pass_libraries $corner
# Swaps may take a flavour back to the release's own, SLVT included
unset_dont_use $dont_use_cells
read_db $::env(RELEASE_DB)
set_layer_values
# The SDC is read as the release's stages read it, but for one message: in
# the top's shift mode the case analysis holds the tiles' rst_n pins, and
# the timer notes that a timing view cannot show what a tied pin does
# inside the tile (STA-3793). The tile's own shift mode is judged in the
# tile's passes.
with_output_to_variable sdc_messages {
  read_sdc constraints/${design}_${mode}.sdc
}
puts -nonewline $sdc_messages
regsub -all -line {^.*STA-(1122|3793).*$} $sdc_messages {} sdc_messages
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $sdc_messages]} {
  error "constraints/${design}_${mode}.sdc: a constraint matches nothing or does not apply"
}
# A level may add constraints of its own to the functional mode
# (RECOVER_SDC_EXTRA), such as port delays from an earlier release's arcs
if {$mode eq "func" && [info exists ::env(RECOVER_SDC_EXTRA)]} {
  foreach file $::env(RECOVER_SDC_EXTRA) {
    read_constraints $file
    note "constraints added in the functional mode: $file"
  }
}
set_propagated_clock [all_clocks]
set rc "sign-off and flow"
foreach {scene spef} [list signoff $::env(RELEASE_SPEF_$corner) flow $::env(RELEASE_SPEF_FLOW)] {
  if {![file readable $spef]} { error "no release parasitics ($scene) at $corner: $spef" }
  read_spef -corner $scene $spef
}

note [format "release, %s mode at %s, %s parasitics: setup %.3f ps, hold %.3f ps" $mode $corner $rc [worst_slack -max] [worst_slack -min]]

# ---------------------------------------------------------------------------
# Flavour table
# ---------------------------------------------------------------------------
# cell -> {base flavour leakage_SS leakage_TT max_cap}
set cell_of {}
set vt_of   {}
set in [open $table]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] cell base flavour leak_ss leak_tt max_cap
  dict set vt_of $cell [list $base $flavour $leak_ss $leak_tt $max_cap]
  dict set cell_of $base $flavour $cell
}
close $in
if {[dict size $vt_of] < 450} { error "$table holds [dict size $vt_of] cells" }

set steps {SL {L R} L {R} R {}}

# ---------------------------------------------------------------------------
# Footprints
# ---------------------------------------------------------------------------
# A swap must not change the outline, the pins or the obstructions: the
# master's size and symmetry, each pin's shapes and each obstruction, all
# compared as boxes on their layers. The flavours' only obstructions that
# differ are their threshold implants (RVTN, LVTN, SLVTN and the P ones),
# which are compared as one layer.
proc shapes_of {master} {
  set text [list [$master getWidth] [$master getHeight] [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]]
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
    # The threshold implant is the flavour itself
    regsub {^(SLVT|LVT|RVT)([NP])$} $layer_name {VT\2} layer_name
    lappend obstructions [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list $text [lsort -index 0 $pins] [lsort $obstructions]
}

set footprint_checked {}
proc check_footprint {old new} {
  global footprint_checked
  if {[dict exists $footprint_checked "$old $new"]} return
  set db [ord::get_db]
  set old_master [$db findMaster $old]
  set new_master [$db findMaster $new]
  if {$old_master eq "NULL" || $new_master eq "NULL"} { error "no LEF master for $old or $new" }
  if {[shapes_of $old_master] ne [shapes_of $new_master]} {
    error "$new differs from $old in outline, pins or obstructions"
  }
  # Same output limits, and no input pin that loads its net more, read from
  # the SS Liberty: the capacitance rule is one of the slow corner
  if {$::corner ne "SS"} {
    dict set footprint_checked "$old $new" ok
    return
  }
  set seen_pins {}
  foreach lib_pin [get_lib_pins $old/*] {
    if {[dict exists $seen_pins [get_name $lib_pin]]} continue
    dict set seen_pins [get_name $lib_pin] 1
    set name [get_name $lib_pin]
    # Each scene reads its own copy of the Liberty, so a name can match two
    set other [lindex [get_lib_pins -quiet $new/$name] 0]
    if {$other eq ""} { error "$new has no pin $name of $old" }
    set direction [get_property $lib_pin direction]
    if {$direction eq "input" && [get_property $other capacitance] > [get_property $lib_pin capacitance] + 1e-6} {
      dict set footprint_checked "$old $new" capacitance
      return
    }
  }
  if {[lindex [dict get $::vt_of $old] 4] != [lindex [dict get $::vt_of $new] 4]} {
    dict set footprint_checked "$old $new" capacitance
    return
  }
  dict set footprint_checked "$old $new" ok
}

# ---------------------------------------------------------------------------
# Cells that keep their master
# ---------------------------------------------------------------------------
# A level may keep the buffer trees of ports that its modes hold by case
# analysis (keep_port_trees): no mode times their edges, so no rule here
# could judge a swap on them
proc port_tree_insts {} {
  if {[info exists ::port_tree_insts]} { return $::port_tree_insts }
  set ::port_tree_insts [dict create]
  if {![info exists ::keep_port_trees]} { return $::port_tree_insts }
  set block [ord::get_db_block]
  foreach port $::keep_port_trees {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "keep_port_trees: no port $port" }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        if {[dict exists $::port_tree_insts [$inst getName]]} continue
        dict set ::port_tree_insts [$inst getName] 1
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $::port_tree_insts
}

proc kept_reason {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  set master  [$db_inst getMaster]
  set name    [$master getName]
  if {[$master isBlock]} { return macro }
  switch -glob $name {
    TAPCELL* - FILLER* - DECAP* { return physical }
    TIE*                        { return tie }
    ICG*                        { return clock_gate }
  }
  foreach pattern $::synchroniser_flops {
    if {[string match $pattern [$db_inst getName]]} { return synchroniser }
  }
  foreach iterm [$db_inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return clock_tree }
    if {$::keep_output_port_drivers && $net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { return port_driver }
      }
    }
  }
  if {[dict exists [port_tree_insts] [$db_inst getName]]} { return held_port_tree }
  if {![dict exists $::vt_of $name]} { return other }
  return ""
}

# ---------------------------------------------------------------------------
# Figures at pins
# ---------------------------------------------------------------------------
# An unconstrained pin reads INF and counts as any slack
proc value {pin property} {
  set v [get_property $pin $property]
  if {$v eq "INF" || $v eq "" || ![string is double $v]} { return 1e30 }
  return $v
}

proc signal_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
    lappend pins $pin
  }
  return $pins
}

proc output_net_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} continue
    lappend pins {*}[get_pins -of_objects $net]
  }
  return $pins
}

proc setup_worst {inst} {
  set worst 1e30
  foreach pin [signal_pins $inst] {
    set worst [expr {min($worst, [value $pin slack_max])}]
  }
  return $worst
}

proc hold_worst {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
    set worst [expr {min($worst, [value $pin slack_min])}]
  }
  return $worst
}

# The release's slew at each pin of a net, kept the first time it is read
set slew_base {}
proc slew_bound {pin} {
  global slew_base slew_share slew_limit
  set name [get_full_name $pin]
  if {![dict exists $slew_base $name]} { return [expr {$slew_share * $slew_limit}] }
  return [expr {max($slew_share * $slew_limit, [dict get $slew_base $name])}]
}


# ---------------------------------------------------------------------------
# Release figures
# ---------------------------------------------------------------------------
# The least max_transition on the pins of the kit's cells is 320 ps (the
# SIMPLE libraries' default of 4,000 ps is never the one that binds a pin
# that has its own). Every pin is judged against 320 ps, which is as strict
# as the Liberty or stricter.
set slew_limit 320.0

set candidates   {}
set slew_pins    {}
set inst_of      {}
set kept_counts  {}
set release_setup {}
set release_hold  {}
set release_ref   {}
foreach inst [get_cells *] {
  set reason [kept_reason $inst]
  # Every signal pin's edge at SS, kept cells and hardened blocks too
  if {$corner eq "SS" && $reason ne "physical"} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} continue
      set slew [value $pin slew_max]
      if {$slew < 1e29} {
        lappend slew_pins $pin
        dict set slew_base [get_full_name $pin] $slew
      }
    }
  }
  if {$reason ne ""} {
    dict incr kept_counts $reason
    continue
  }
  set name [get_full_name $inst]
  dict set inst_of $name $inst
  dict set release_ref $name [get_property $inst ref_name]
  if {$corner eq "SS"} {
    dict set release_setup $name [setup_worst $inst]
  } elseif {[get_property $inst is_sequential]} {
    dict set release_hold $name [hold_worst $inst]
  }
  lappend candidates $inst
}
foreach reason [lsort [dict keys $kept_counts]] {
  note [format "kept by rule: %-14s %6d" $reason [dict get $kept_counts $reason]]
}
if {![dict exists $kept_counts clock_tree]} { error "no clock tree cell found: the clock nets' type was not read" }
set found_sync [expr {[dict exists $kept_counts synchroniser] ? [dict get $kept_counts synchroniser] : 0}]
if {$found_sync != $synchroniser_flop_count} {
  error "$found_sync synchroniser flops found, wanted $synchroniser_flop_count"
}
note [format "candidates: %d logic cells" [llength $candidates]]

# Endpoints near failing, whose slack may not fall: at SS every setup
# endpoint with less than 15 ps, the rule's floor; at FF every hold endpoint
# with less than 15 ps, a guard of the stage's own, since a swapped flop
# loads its clock net differently and so moves the clock of its neighbours
set hold_guard 15.0
proc endpoint_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { set pin [get_ports -quiet $name] }
  if {[llength $pin] != 1} { error "endpoint $name not found" }
  return $pin
}
proc check_kind {} { expr {$::corner eq "SS" ? "max" : "min"} }
proc tight_endpoints {} {
  set floor [expr {$::corner eq "SS" ? $::setup_floor : $::hold_guard}]
  with_output_to_variable text {
    report_checks -path_delay [check_kind] -slack_max $floor -group_path_count 1000000 \
      -endpoint_path_count 1 -format end -digits 4
  }
  set ends {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> name required arrival slack]} {
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}
set release_tight [tight_endpoints]
# The same endpoints as pins, with the release's slack as the pin reads it,
# for the judgement of each swap
set tight_pins {}
if {$corner eq "SS"} {
  foreach name [dict keys $release_tight] {
    set pin [endpoint_pin $name]
    lappend tight_pins [list $pin [value $pin slack_max]]
  }
}
note [format "%s endpoints under %.0f ps in the release: %d" [expr {$corner eq "SS" ? "setup" : "hold"}] \
  [expr {$corner eq "SS" ? $setup_floor : $hold_guard}] [dict size $release_tight]]

# A register's clock arrives over the nets of the clock tree from the root
# to its own leaf net. A flop on any of those nets whose clock pin loads it
# differently after a swap moves the edge of every register below that
# net. The tree nets above each endpoint's register and above the registers
# that start its paths, walked up from driver to driver.
proc clock_net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} { return "" }
  get_full_name $net
}
set tree_above {}
proc tree_nets {net_name} {
  global tree_above
  if {[dict exists $tree_above $net_name]} { return [dict get $tree_above $net_name] }
  set block [ord::get_db_block]
  set nets {}
  set net [$block findNet $net_name]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    lappend nets [$net getName]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set next NULL
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set in_net [$iterm getNet]
      if {$in_net ne "NULL" && [$in_net getSigType] eq "CLOCK"} { set next $in_net }
    }
    set net $next
  }
  dict set tree_above $net_name $nets
  return $nets
}
proc register_clock_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} { lappend pins $pin }
  }
  return $pins
}
proc endpoint_clock_nets {pin} {
  set leaves {}
  set inst [get_cells -quiet -of_objects $pin]
  if {[llength $inst] == 1 && $inst ne "NULL"} {
    foreach clock_pin [register_clock_pins $inst] { lappend leaves [clock_net_of $clock_pin] }
  }
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[get_property $start is_register_clock]} { lappend leaves [clock_net_of $start] }
  }
  set nets {}
  foreach leaf [lsort -unique $leaves] {
    if {$leaf eq ""} continue
    lappend nets {*}[tree_nets $leaf]
  }
  lsort -unique $nets
}

# Candidate flops by the leaf net of their clock pin
set flops_on_net {}
foreach inst $candidates {
  if {![get_property $inst is_sequential]} continue
  foreach clock_pin [get_pins -of_objects $inst] {
    if {[get_property $clock_pin is_register_clock]} {
      dict lappend flops_on_net [clock_net_of $clock_pin] [get_full_name $inst]
    }
  }
}

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------
# The first rule that a swapped cell breaks here, or ""
proc judge {inst {endpoints 0}} {
  global corner setup_floor tolerance release_hold hold_floor
  set name [get_full_name $inst]
  if {$corner eq "SS"} {
    if {[setup_worst $inst] < $setup_floor} { return setup }
    # The pins of its output nets, and those of the nets that its loads
    # drive, since a slower edge in makes a slower edge out
    foreach pin [output_net_pins $inst] {
      if {[value $pin slew_max] > [slew_bound $pin] + $tolerance} { return transition }
      if {[get_property $pin direction] ne "input"} continue
      set load [get_cells -of_objects $pin]
      if {[llength $load] != 1 || [get_full_name $load] eq ""} continue
      foreach next [output_net_pins $load] {
        if {[value $next slew_max] > [slew_bound $next] + $tolerance} { return transition }
      }
    }
    # An endpoint with less than 15 ps in the release, on the far side of a
    # merged edge or below a shifted clock, may lose nothing. Read for each
    # new swap; once all are made, the endpoints are read on their own.
    if {$endpoints} {
      foreach entry $::tight_pins {
        lassign $entry pin before
        if {[value $pin slack_max] < $before - $tolerance} { return endpoint }
      }
    }
  } elseif {[dict exists $release_hold $name]} {
    set floor [expr {min([dict get $release_hold $name], $hold_floor)}]
    if {[hold_worst $inst] < $floor - $tolerance} { return hold }
  }
  return ""
}

# Swapped cells next to the worst path to an endpoint: those that load a
# net of the path (their input pins load it less than the release's cells,
# which speeds its driver and can take hold slack from a short path), and
# those that feed a cell of the path over two levels (the timer takes the
# worst edge at a pin from whichever input it comes, so a slower side edge
# slows the path)
proc path_neighbour_swaps {pin} {
  with_output_to_variable text {
    report_checks -to $pin -path_delay [check_kind] -format full -digits 4
  }
  set found {}
  set seen {}
  foreach line [split $text \n] {
    if {![regexp {[\^v] (\S+)/(\w+) \(\w+\)$} $line -> inst_name pin_name]} continue
    if {[dict exists $seen $inst_name]} continue
    dict set seen $inst_name 1
    set inst [sta::find_instance $inst_name]
    if {$inst eq "NULL" || $inst eq ""} continue
    foreach load [output_net_pins $inst] {
      set load_inst [get_full_name [get_cells -of_objects $load]]
      if {[dict exists $::swapped $load_inst]} { lappend found $load_inst }
    }
    set inputs [get_pins -of_objects $inst -filter "direction==input"]
    if {[llength $inputs] == 0} continue
    foreach feeder [get_fanin -to $inputs -only_cells -levels 2] {
      set name [get_full_name $feeder]
      if {$name ne "" && [dict exists $::swapped $name]} { lappend found $name }
    }
  }
  lsort -unique $found
}

# Near-failing endpoints of the release that lost slack
proc lost_endpoints {} {
  global release_tight tolerance
  set now [tight_endpoints]
  set lost {}
  dict for {name slack} $now {
    if {[dict exists $release_tight $name] && $slack < [dict get $release_tight $name] - $tolerance} {
      lappend lost $name $slack
    }
  }
  return $lost
}

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------
set swapped {}
set rank {R 0 L 1 SL 2}
proc flavour_of {cell} { lindex [dict get $::vt_of $cell] 1 }

proc swap {inst cell} {
  if {![replace_cell $inst $cell]} { error "[get_full_name $inst] could not take $cell" }
}

proc read_swaps {file} {
  global swapped inst_of release_ref
  set in [open $file]
  gets $in
  set count 0
  while {[gets $in line] >= 0} {
    lassign [split $line \t] name old new
    if {![dict exists $inst_of $name]} { error "$file: $name is not a candidate here" }
    if {[dict get $release_ref $name] ne $old} { error "$file: $name is [dict get $release_ref $name] in the release, not $old" }
    check_footprint $old $new
    if {[dict get $::footprint_checked "$old $new"] ne "ok"} { error "$file: $name: $old to $new breaks the capacitance rule" }
    swap [dict get $inst_of $name] $new
    dict set swapped $name $new
    incr count
  }
  close $in
  note "swaps applied from $file: $count"
}

proc write_swaps {file} {
  global swapped release_ref
  set out [open $file w]
  puts $out "instance\trelease\tnew"
  foreach name [lsort [dict keys $swapped]] {
    puts $out "$name\t[dict get $release_ref $name]\t[dict get $swapped $name]"
  }
  close $out
}

# Take back swaps that break a rule here, until none does
set taken_back {}
set unexplained 0
proc settle {} {
  global swapped inst_of release_ref taken_back corner
  set round 0
  while 1 {
    incr round
    set broken {}
    dict for {name cell} $swapped {
      set reason [judge [dict get $inst_of $name]]
      if {$reason ne ""} { lappend broken $name $reason }
    }
    # Any pin whose edge passed its bound at SS: the swapped cells that feed
    # it over three levels, or six where none is that near
    if {$corner eq "SS"} {
      foreach pin $::slew_pins {
        if {[value $pin slew_max] <= [slew_bound $pin] + $::tolerance} continue
        note [format "pin %s: edge %.1f ps over its bound %.1f ps" [get_full_name $pin] [value $pin slew_max] [slew_bound $pin]]
        set found 0
        foreach levels {3 6} {
          foreach feeder [get_fanin -to $pin -only_cells -levels $levels] {
            set name [get_full_name $feeder]
            if {$name ne "" && [dict exists $swapped $name]} { lappend broken $name transition; set found 1 }
          }
          if {$found} break
        }
        if {!$found} { error "pin [get_full_name $pin] passed its edge bound with no swapped cell within six levels" }
      }
    }
    # An endpoint that lost slack: the swapped cells on its paths that break
    # a rule are already listed; else the swapped flops that share a clock
    # leaf net with its register or with those that start its paths
    foreach {endpoint slack_now} [lost_endpoints] {
      note [format "endpoint %s lost slack (release %.4f ps, now %.4f ps)" $endpoint [dict get $::release_tight $endpoint] $slack_now]
      set found 0
      foreach net [endpoint_clock_nets [endpoint_pin $endpoint]] {
        if {![dict exists $::flops_on_net $net]} continue
        foreach name [dict get $::flops_on_net $net] {
          if {[dict exists $swapped $name]} { lappend broken $name clock_load; set found 1 }
        }
      }
      if {!$found} {
        foreach name [path_neighbour_swaps [endpoint_pin $endpoint]] { lappend broken $name path_neighbour; set found 1 }
      }
      # Else every swapped cell in the endpoint's fan-in
      if {!$found} {
        foreach feeder [get_fanin -to [endpoint_pin $endpoint] -only_cells] {
          set name [get_full_name $feeder]
          if {$name ne "" && [dict exists $swapped $name]} { lappend broken $name fan_in; set found 1 }
        }
      }
      # A hold endpoint whose loss has no swapped cause on its paths or
      # clock paths is kept if it stays at or above the lesser of its
      # release value and 5 ps, the floor of the hold rule; a setup
      # endpoint's loss always needs its cause
      if {!$found && $corner eq "FF" && $slack_now >= min([dict get $::release_tight $endpoint], $::hold_floor) - $::tolerance} {
        note [format "endpoint %s: hold loss of %.4f ps with no swapped cause found, kept above the floor" $endpoint \
          [expr {[dict get $::release_tight $endpoint] - $slack_now}]]
        dict set ::release_tight $endpoint $slack_now
        incr ::unexplained
        continue
      }
      if {!$found && [llength $broken] == 0} { error "endpoint $endpoint lost slack, and no swapped cell near it breaks a rule" }
    }
    if {[llength $broken] == 0} break
    if {$::verify} {
      foreach {name reason} [lrange $broken 0 19] { note "verify: $name breaks the $reason rule" }
      error "verify: [expr {[llength $broken] / 2}] swaps of the final list break a rule in $::mode mode at $corner"
    }
    foreach {name reason} $broken {
      if {![dict exists $swapped $name]} continue
      swap [dict get $inst_of $name] [dict get $release_ref $name]
      dict unset swapped $name
      dict incr taken_back $reason
    }
    note [format "round %d: %d swaps taken back" $round [expr {[llength $broken] / 2}]]
    if {$round > 20} { error "swaps still break rules after 20 rounds" }
  }
}

if {$swaps_in ne ""} {
  read_swaps $swaps_in
}

# ---------------------------------------------------------------------------
# Search
# ---------------------------------------------------------------------------
set tried_counts {}
proc tried {reason} { dict incr ::tried_counts $reason }

# Cells held out of a search: those that an earlier round's checks took
# back (RECOVER_HOLD, one instance name a line)
set held {}
if {[info exists ::env(RECOVER_HOLD)] && $::env(RECOVER_HOLD) ne ""} {
  set in [open $::env(RECOVER_HOLD)]
  foreach line [split [read $in] \n] {
    if {[string trim $line] ne ""} { dict set held [string trim $line] 1 }
  }
  close $in
  note [format "held out of the search: %d cells" [dict size $held]]
}

if {$pass eq "search"} {
  # Slack used by each step of each candidate, one swap at a time
  set start [clock seconds]
  set entries {}
  foreach inst $candidates {
    set name [get_full_name $inst]
    if {[dict exists $held $name]} {
      tried held
      continue
    }
    set ref  [dict get $release_ref $name]
    lassign [dict get $vt_of $ref] base flavour leak
    set steps_up [dict get $steps $flavour]
    if {[llength $steps_up] == 0} continue
    set slack [dict get $release_setup $name]
    if {$slack < $setup_floor} {
      tried slack_in_release
      continue
    }
    foreach target $steps_up {
      if {![dict exists $cell_of $base $target]} {
        tried no_flavour
        continue
      }
      set new [dict get $cell_of $base $target]
      check_footprint $ref $new
      if {[dict get $footprint_checked "$ref $new"] ne "ok"} {
        tried capacitance
        continue
      }
      swap $inst $new
      set after [setup_worst $inst]
      swap $inst $ref
      if {$after < $setup_floor} {
        tried setup_alone
        continue
      }
      set used  [expr {max($slack - $after, 0.01)}]
      set saved [expr {$leak - [lindex [dict get $vt_of $new] 2]}]
      lappend entries [list [expr {$saved / $used}] $name $new $saved $used]
    }
  }
  note [format "trial swaps: %d steps kept for ranking, in %d s" [llength $entries] [expr {[clock seconds] - $start}]]

  # Take them in the order of leakage saved per picosecond used
  set start [clock seconds]
  foreach entry [lsort -real -decreasing -index 0 $entries] {
    lassign $entry ratio name new
    set inst [dict get $inst_of $name]
    set current [get_property $inst ref_name]
    if {[dict get $rank [flavour_of $current]] <= [dict get $rank [flavour_of $new]]} continue
    swap $inst $new
    set reason [judge $inst 1]
    if {$reason ne ""} {
      swap $inst $current
      tried $reason
      continue
    }
    dict set swapped $name $new
  }
  note [format "search: %d cells swapped, in %d s" [dict size $swapped] [expr {[clock seconds] - $start}]]
  write_swaps $work_dir/swaps_search.tsv
  foreach reason [lsort [dict keys $tried_counts]] {
    note [format "search rejected: %-18s %6d" $reason [dict get $tried_counts $reason]]
  }
}

settle
foreach reason [lsort [dict keys $taken_back]] {
  note [format "taken back: %-18s %6d" $reason [dict get $taken_back $reason]]
}
if {$unexplained} {
  note [format "hold endpoints with a loss of no swapped cause, kept above the floor: %d" $unexplained]
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
set by_step {}
set leak_before 0.0
set leak_after  0.0
dict for {name ref} $release_ref {
  set now [expr {[dict exists $swapped $name] ? [dict get $swapped $name] : $ref}]
  set leak_before [expr {$leak_before + [lindex [dict get $vt_of $ref] 2]}]
  set leak_after  [expr {$leak_after  + [lindex [dict get $vt_of $now] 2]}]
  if {$now ne $ref} {
    dict incr by_step "[flavour_of $ref] to [flavour_of $now]"
  }
}
foreach step [lsort [dict keys $by_step]] {
  note [format "swaps kept: %-10s %6d" $step [dict get $by_step $step]]
}
note [format "swaps kept: %-10s %6d" all [dict size $swapped]]
note [format "candidates' leakage at SS by the Liberty's stateless values: %.2f uW before, %.2f uW after" \
  [expr {$leak_before * 1e-6}] [expr {$leak_after * 1e-6}]]
if {$corner eq "SS"} {
  # Worst edge on the swapped cells' output nets against the limit
  set worst_ratio 0.0
  set over 0
  dict for {name cell} $swapped {
    foreach pin [output_net_pins [dict get $inst_of $name]] {
      set ratio [expr {[value $pin slew_max] / $slew_limit}]
      set worst_ratio [expr {max($worst_ratio, $ratio)}]
      if {$ratio > $slew_share} { incr over }
    }
  }
  note [format "transition on swapped cells' output nets: worst %.1f%% of %.0f ps; pins over %.0f%%: %d (each no worse than in the release)" \
    [expr {100.0 * $worst_ratio}] $slew_limit [expr {100.0 * $slew_share}] $over]
}
note [format "%s mode at %s after the swaps: setup %.3f ps, hold %.3f ps" $mode $corner [worst_slack -max] [worst_slack -min]]

write_swaps $swaps_out
if {[info exists ::env(RECOVER_WRITE)] && $::env(RECOVER_WRITE)} {
  file mkdir $build_dir/eco
  write_db      $build_dir/eco/$design.odb
  write_def     $build_dir/eco/$design.def
  write_verilog $build_dir/eco/$design.v
  note "written: $build_dir/eco/$design.odb"
}
close $report
