# ===========================================================================
# handoff_sdc.tcl        plain SDC and slack of one routed mode
# ===========================================================================

source flow/lib/common.tcl

set mode      $::env(MODE)
set out_dir   $::env(HANDOFF_DIR)
set work_dir  $::env(HANDOFF_WORK)
set sdc       constraints/${design}_$mode.sdc
set corners   {SS FF}
set plain_sdc $out_dir/${design}_$mode.sdc

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

foreach file [list $sdc $build_dir/final/$design.odb $build_dir/final/$design.spef] {
  if {![file readable $file]} { fail "$file is missing" }
}
file mkdir $out_dir $work_dir

# ---------------------------------------------------------------------------
# Routed level
# ---------------------------------------------------------------------------
read_libraries $corners
read_db $build_dir/final/$design.odb
read_spef $build_dir/final/$design.spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The parasitics are read first, so that the port budgets take the register
# nearest the mean arrival of the extracted tree, as sign-off does. Both
# corners are timed in one session, so that one reference register serves
# every corner.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Plain SDC
# ---------------------------------------------------------------------------
# The writer names the first corner's library on every driving cell, which
# a timer at another corner can't find. The option is dropped: the cell
# names are unique among the libraries of one corner.
write_sdc -digits 4 $work_dir/${design}_$mode.written.sdc
set in [open $work_dir/${design}_$mode.written.sdc]
set lines {}
foreach line [split [read $in] \n] {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  lappend lines $line
}
close $in
set text [join $lines \n]

if {[regexp -line {^\s*source\M.*$} $text line]} { fail "$plain_sdc sources a file: $line" }
foreach name {at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $name $text] >= 0} { fail "$plain_sdc names $name" }
}
if {[regexp -line {^set_driving_cell .*-library.*$} $text line]} { fail "$plain_sdc keeps a library: $line" }

# Every port delay counts from a register of the built tree
set delays     0
set unreferenced 0
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  incr delays
  if {[string first " -reference_pin " $line] < 0} {
    incr unreferenced
    if {$unreferenced <= 5} { puts "no reference pin: $line" }
  }
}
if {!$delays} { fail "$plain_sdc has no port delay" }
if {$unreferenced} { fail "$unreferenced of $delays port delays in $plain_sdc have no reference pin" }

set out [open $plain_sdc w]
puts -nonewline $out $text
close $out

# ---------------------------------------------------------------------------
# Flow figures
# ---------------------------------------------------------------------------
# Paths to output ports get a group of their own after the SDC is written,
# so that their worst slack and that of every other end are both recorded,
# each with its end. The read-backs judge the two apart.
group_path -name outputs -to [all_outputs]

proc worst_slacks {side corner} {
  set worst [dict create outputs {none -} cells {none -}]
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set pin   [get_property $end endpoint]
    set class [expr {[get_property $pin is_port] ? "outputs" : "cells"}]
    set slack [get_property $end slack]
    if {[lindex [dict get $worst $class] 0] eq "none" || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

set out [open $work_dir/flow_$mode.txt w]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    dict for {class figure} [worst_slacks $side $corner] {
      lassign $figure slack pin
      if {$slack ne "none"} { set slack [format %.4f $slack] }
      puts $out "$mode $corner $check $class $slack $pin"
    }
    report_checks -path_delay $side -scene $corner -digits 4 -fields {slew cap} -format full_clock_expanded \
      > $work_dir/flow_${mode}_${corner}_$check.rpt
  }
}
close $out

puts "PASS: $plain_sdc with $delays port delays, each with its reference pin"
