# ===========================================================================
# handoff_sta.tcl        handed views timed by OpenSTA beside the flow
# ===========================================================================

set design    $::env(DESIGN)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set in_dir    $::env(HANDOFF_DIR)
set work_dir  $::env(HANDOFF_WORK)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tile_dir  [expr {[info exists ::env(HANDOFF_TILE_DIR)] ? $::env(HANDOFF_TILE_DIR) : ""}]
set sdc       [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$in_dir/${design}_$mode.sdc"}]
set run       "$design $mode $corner"

# Delay calculation differs between OpenSTA and the place-and-route timer by
# hundredths of a ps on most stages. The largest differences seen on the
# routed levels are one OA332 output slew 0.9 ps apart, which left the top's
# worst functional setup path at SS 0.30 ps apart, and the tile's stall
# input, whose net fans out to every clock gate, where the worst shift-mode
# setup at SS reads 1.28 ps apart and ends at another gate (run 41). 1.5 ps
# holds both. The flow's figures compared here are those timed with the
# inputs of a gate on one net taken one by one, as OpenSTA takes them
# (flow_MODE_single.txt).
set calculation_bound 1.5

proc fail {text} {
  global run
  puts "FAIL: $run: $text"
  exit 1
}

# One command whose every warning fails the run, as does an error, apart
# from the warnings whose text matches one of the patterns given
proc quietly {command {allowed {}}} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$status} { fail "$command: $error" }
  foreach line [split $messages \n] {
    if {![regexp -nocase {^\[?(warning|error)} $line]} continue
    set known 0
    foreach pattern $allowed {
      if {[regexp $pattern $line]} { set known 1 }
    }
    if {!$known} { fail "[lindex $command 0]: $line" }
  }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set netlist $in_dir/$design.v
set spef    $in_dir/$design.spef
set figures $work_dir/flow_${mode}_single.txt

set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set models {}
if {$design eq "mpic_top"} {
  lappend models $tile_dir/mpic_tile_$corner.lib
}

foreach file [concat $libraries $models [list $netlist $spef $sdc $figures]] {
  if {![file readable $file]} { fail "$file is missing" }
}

# Flow figures of this mode and corner, with the end of each worst path
set flow     {}
set flow_end {}
set in [open $figures]
foreach line [split [read $in] \n] {
  if {[regexp "^$mode $corner (setup|hold) (outputs|cells) (\\S+) (\\S+)\$" $line -> check class value end]} {
    dict set flow $check $class $value
    dict set flow_end $check $class $end
  }
}
close $in
foreach check {setup hold} {
  foreach class {outputs cells} {
    if {![dict exists $flow $check $class]} { fail "no $check figure of $class for $mode $corner in $figures" }
  }
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# The stock clock gate's falling-only arc from CLK to GCLK holds the
# condition (ENA) + (!ENA * SE). Where ENA or SE is held at 1 that condition
# is true, and OpenSTA then disables the gate's default arc, which carries
# the only rising edge, so every register behind the gate goes untimed. The
# sequential libraries are read from copies with that one condition taken
# off, so that a held gate passes both edges, as in the place-and-route
# timer and at sign-off. An integrator timing these views in OpenSTA needs
# the same copies.
file mkdir $work_dir/liberty
set mended_libraries {}
foreach library $libraries {
  if {![string match "*_SEQ_*" [file tail $library]]} {
    lappend mended_libraries $library
    continue
  }
  set in [open $library]
  set text [read $in]
  close $in
  set gate_cells [regexp -all {cell \(ICG\w+\)} $text]
  set mended     [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$mended != $gate_cells} { fail "$library: the condition was found on $mended of $gate_cells clock gates" }
  set copy $work_dir/liberty/[file tail $library]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  lappend mended_libraries $copy
}

# ---------------------------------------------------------------------------
# Handed views
# ---------------------------------------------------------------------------
# The stock full adders also time their sum from their carry output, a
# timing group on an output pin that OpenSTA skips with warning 1212. The
# sum keeps its arcs from the inputs.
foreach library $mended_libraries {
  quietly [list read_liberty $library] {{^Warning 1212: .* timing group from output port\.$}}
}
foreach model $models {
  quietly [list read_liberty $model]
}

# Taps and fill have no Liberty cell, so they get empty modules of this
# run's own. Any other cell without a model stops the link.
set stubs $work_dir/physical_cells.v
set out [open $stubs w]
foreach flavour {R L SL} {
  foreach cell {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    puts $out "module ${cell}_ASAP7_75t_$flavour;\nendmodule"
  }
}
close $out

quietly [list read_verilog $stubs]
quietly [list read_verilog $netlist]
quietly [list link_design -no_black_boxes $design]

set in [open $sdc]
set sdc_text [read $in]
close $in
if {[regexp -line {^\s*source\M.*$} $sdc_text line]} { fail "$sdc sources a file: $line" }

quietly [list read_spef $spef]
quietly [list read_sdc $sdc]

# ---------------------------------------------------------------------------
# Held clock gates
# ---------------------------------------------------------------------------
# Counted for the manifest: the registers behind them are those that stock
# libraries would leave untimed
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [get_full_name $pin] 1
}

proc registers_behind {gate} {
  global registers
  set count 0
  set drivers [list [get_pins [get_full_name $gate]/GCLK]]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[dict exists $registers [get_full_name $load]]} {
          incr count
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[get_property $cell is_clock_gate]} {
          lappend next [get_pins [get_full_name $cell]/GCLK]
        }
      }
    }
    set drivers $next
  }
  return $count
}

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set held_enable    {}
set held_test      0
set held_registers 0
foreach gate $gates {
  set enable [sta::pin_sim_logic_value [get_pins [get_full_name $gate]/ENA]]
  set test   [sta::pin_sim_logic_value [get_pins [get_full_name $gate]/SE]]
  if {$enable ne "1" && $test ne "1"} continue
  set behind [registers_behind $gate]
  incr held_registers $behind
  if {$enable eq "1"} {
    regsub {\.g_group\[\d+\]\.u_icg\.u_cell$} [get_full_name $gate] {} group
    lappend held_enable "$group ($behind)"
  } else {
    incr held_test
  }
}
puts [format "%-34s %d of %d clock gates held open, %d registers behind them" \
  "$run held gates" [expr {[llength $held_enable] + $held_test}] [llength $gates] $held_registers]
puts [format "%-34s %s" "$run enable held" [expr {[llength $held_enable] ? [join $held_enable {, }] : "none"}]]
puts [format "%-34s %d gates" "$run test enable held" $held_test]

# With the copies every register must see a rising clock edge
set unrisen {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} { lappend unrisen [get_full_name $pin] }
}
if {[llength $unrisen]} {
  fail "[llength $unrisen] register clock pins see no rising edge, such as [lindex $unrisen 0]"
}

# ---------------------------------------------------------------------------
# Reference registers
# ---------------------------------------------------------------------------
# At an output port OpenSTA takes the reference register's late clock
# arrival for setup and its early one for hold, and removes no pessimism of
# the shared tree. The flow takes the other arrival and removes that
# pessimism. OpenSTA's worst output slack is therefore never below the
# flow's, and above it by at most the spread between the late and early
# arrival at the reference register of the flow's worst output.
set references {}
foreach line [split $sdc_text \n] {
  if {[regexp {^set_output_delay .* -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $line -> pin port]} {
    dict lappend references $port $pin
  }
}

proc reference_spread {port} {
  global references
  if {![dict exists $references $port]} { fail "no reference register for $port in the SDC" }
  set spread 0.0
  foreach name [lsort -unique [dict get $references $port]] {
    set pin   [get_pins $name]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
      fail "reference register $name sees no clock"
    }
    set spread [expr {max($spread, $late - $early)}]
  }
  return $spread
}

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
      puts [format "%-34s flow %10s  OpenSTA %10s" "$run $check $class" $reference $value]
      if {$reference ne $value} { lappend failures "$check $class: one side has no constrained path" }
      continue
    }
    set low  [expr {-$calculation_bound}]
    set high $calculation_bound
    if {$class eq "outputs"} {
      set port   [dict get $flow_end $check outputs]
      set spread [reference_spread $port]
      set high   [expr {$high + $spread}]
      puts [format "%-34s %.4f ps late over early at the reference register of %s" "$run $check spread" $spread $port]
    }
    set difference [expr {$value - $reference}]
    puts [format "%-34s flow %10.4f  OpenSTA %10.4f  difference %8.4f ps  allowed %.4f to %.4f ps" \
      "$run $check $class" $reference $value $difference $low $high]
    if {$difference < $low || $difference > $high} {
      lappend failures [format "%s %s differs by %.4f ps, outside %.4f to %.4f ps" $check $class $difference $low $high]
    }
  }
  report_checks -path_delay $side -digits 4 -fields {slew cap} -format full_clock_expanded \
    > $work_dir/sta_${mode}_${corner}_$check.rpt
}

if {[llength $failures]} { fail [join $failures {, }] }
puts "PASS: $run: OpenSTA within the bounds of delay calculation and reference registers"
