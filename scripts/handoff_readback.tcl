# ===========================================================================
# handoff_readback.tcl   handed views timed alone against the flow
# ===========================================================================

set design    $::env(DESIGN)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set in_dir    $::env(HANDOFF_DIR)
set work_dir  $::env(HANDOFF_WORK)
set tolerance $::env(HANDOFF_TOLERANCE)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set tile_dir  [expr {[info exists ::env(HANDOFF_TILE_DIR)] ? $::env(HANDOFF_TILE_DIR) : ""}]
set sdc       [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$in_dir/${design}_$mode.sdc"}]
set run       "$design $mode $corner"

proc fail {text} {
  global run
  puts "FAIL: $run: $text"
  exit 1
}

# One command whose every warning fails the run, as does an error. Fill and
# tap cells have a LEF master and no Liberty cell, and are the only cells
# that may go without a timing model.
proc quietly {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$status} { fail "$command: $error" }
  foreach line [split $messages \n] {
    if {![regexp -nocase {^\[?(warning|error)} $line]} continue
    if {[regexp {ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL) has no liberty cell} $line]} continue
    fail "[lindex $command 0]: $line"
  }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The timer links a netlist against LEF masters, so the cell abstracts are
# read too: the platform's, and the tile's handed one at the top.
set netlist $in_dir/$design.v
set spef    $in_dir/$design.spef
set figures $work_dir/flow_$mode.txt

set abstracts [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend abstracts $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$design eq "mpic_top"} {
  lappend abstracts $tile_dir/mpic_tile.lef
  lappend libraries $tile_dir/mpic_tile_$corner.lib
}

foreach file [concat $abstracts $libraries [list $netlist $spef $sdc $figures]] {
  if {![file readable $file]} { fail "$file is missing" }
}

# Flow figures of this mode and corner
set flow {}
set in [open $figures]
foreach line [split [read $in] \n] {
  if {[regexp "^$mode $corner (setup|hold) (outputs|cells) (\\S+) \\S+\$" $line -> check class value]} {
    dict set flow $check $class $value
  }
}
close $in
foreach check {setup hold} {
  foreach class {outputs cells} {
    if {![dict exists $flow $check $class]} { fail "no $check figure of $class for $mode $corner in $figures" }
  }
}

# ---------------------------------------------------------------------------
# Handed views
# ---------------------------------------------------------------------------
foreach abstract $abstracts {
  quietly [list read_lef $abstract]
}
foreach library $libraries {
  quietly [list read_liberty $library]
}
quietly [list read_verilog $netlist]
quietly [list link_design $design]

# The SDC must stand alone where the sign-off helper is not installed
set in [open $sdc]
set text [read $in]
close $in
if {[regexp -line {^\s*source\M.*$} $text line]} { fail "$sdc sources a file: $line" }
foreach name {at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $name $text] >= 0} { fail "$sdc names $name" }
}

quietly [list read_spef $spef]
quietly [list read_sdc $sdc]

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
# Paths to output ports in a group of their own, as in the flow's figures
group_path -name outputs -to [all_outputs]

set failures {}
foreach {check side} {setup max hold min} {
  set worst [dict create outputs none cells none]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    set class [expr {[get_property [get_property $end endpoint] is_port] ? "outputs" : "cells"}]
    set slack [get_property $end slack]
    if {[dict get $worst $class] eq "none" || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }

  foreach class {outputs cells} {
    set reference [dict get $flow $check $class]
    set value     [dict get $worst $class]
    if {$reference eq "none" || $value eq "none"} {
      puts [format "%-34s flow %10s  read-back %10s" "$run $check $class" $reference $value]
      if {$reference ne $value} { lappend failures "$check $class: one side has no constrained path" }
      continue
    }
    set difference [expr {$value - $reference}]
    puts [format "%-34s flow %10.4f  read-back %10.4f  difference %8.4f ps" "$run $check $class" $reference $value $difference]
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s differs by %.4f ps" $check $class $difference]
    }
  }
  report_checks -path_delay $side -digits 4 -fields {slew cap} -format full_clock_expanded \
    > $work_dir/readback_${mode}_${corner}_$check.rpt
}

if {[llength $failures]} { fail "[join $failures {, }] (limit $tolerance ps)" }
puts "PASS: $run: setup and hold within $tolerance ps of the flow"
