# ===========================================================================
# handoff_sdc.tcl        plain SDC and slack of one routed mode
# ===========================================================================

source flow/lib/common.tcl

# Level folders, release 1.0's by default
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/mpic_tile"}]
set top_build  [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/mpic_top"}]
set build_dir  [expr {$design eq "mpic_top" ? $top_build : $tile_build}]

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

set inputs [list $sdc $build_dir/final/$design.odb $build_dir/final/$design.spef]
if {$design eq "mpic_top"} {
  lappend inputs $tile_build/views/mpic_tile.lef
  foreach corner $corners {
    lappend inputs $tile_build/views/mpic_tile_$corner.lib
  }
}
foreach file $inputs {
  if {![file readable $file]} { fail "$file is missing" }
}
file mkdir $out_dir $work_dir

# ---------------------------------------------------------------------------
# Routed level
# ---------------------------------------------------------------------------
# The flow's libraries, read here and not by its own procedure, which
# takes the tile's views from release 1.0's folder only
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "mpic_top"} {
  read_lef $tile_build/views/mpic_tile.lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {$design eq "mpic_top"} {
    read_liberty -corner $corner $tile_build/views/mpic_tile_$corner.lib
  }
}
set_dont_use $::dont_use_cells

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

proc write_figures {file suffix} {
  global corners mode work_dir
  set out [open $file w]
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      dict for {class figure} [worst_slacks $side $corner] {
        lassign $figure slack pin
        if {$slack ne "none"} { set slack [format %.4f $slack] }
        puts $out "$mode $corner $check $class $slack $pin"
      }
      report_checks -path_delay $side -scene $corner -digits 4 -fields {slew cap} -format full_clock_expanded \
        > $work_dir/flow_${mode}${suffix}_${corner}_$check.rpt
    }
  }
  close $out
}
write_figures $work_dir/flow_$mode.txt ""

# Figures for the comparison with OpenSTA, which times the inputs of a gate
# that one net drives one by one
set hook [expr {[info exists ::env(PNR_HOOKS)] ? "$::env(PNR_HOOKS)/single_inputs.tcl" : ""}]
if {$hook eq "" || ![file readable $hook]} { fail "no hook that times inputs one by one" }
run_hook single_inputs
write_figures $work_dir/flow_${mode}_single.txt _single

puts "PASS: $plain_sdc with $delays port delays, each with its reference pin"
