# ===========================================================================
# flat_timing.tcl        top and sixteen tiles timed as one netlist
# ===========================================================================

set mode     $::env(MODE)
set corner   $::env(CORNER)
set clocking [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# Reports go to FLAT_REPORTS, so that a refusal test keeps the real ones
set work_dir [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/checks/flat_timing"}]

# Limits of the specification, in ps
set skew_limit      100.0
set insertion_limit 595.0

set failures {}
proc verdict {} {
  global failures mode corner clocking
  if {[llength $failures]} {
    puts "FAIL: flat $mode $corner ($clocking clocks): [join $failures {, }]"
    exit 1
  }
  puts "PASS: flat $mode $corner ($clocking clocks)"
  exit 0
}
proc missing {text} {
  global failures
  lappend failures $text
  verdict
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set top_netlist  $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set top_spef     $::env(TOP_SPEF)
set tile_spef    $::env(TILE_SPEF)
set sdc          constraints/mpic_top_$mode.sdc

foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc] {
  if {![file readable $file]} { missing "$file is missing" }
}
if {$corner ni {SS FF}} { missing "unknown corner $corner" }
if {$clocking ni {propagated ideal}} { missing "unknown clocking $clocking" }

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
# The tile is linked from its own netlist, never from its timing view. Taps
# and fill have no Liberty cell, so they get empty modules.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

file mkdir $work_dir
set stubs $work_dir/physical_cells.v
set out [open $stubs w]
foreach flavour {R L SL} {
  foreach cell {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    puts $out "module ${cell}_ASAP7_75t_$flavour;\nendmodule"
  }
}
close $out

read_verilog $stubs
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design mpic_top -no_black_boxes]} { missing "mpic_top does not link from the two netlists" }

set tiles [get_cells u_tile_*]
if {[llength $tiles] != 16} { missing "[llength $tiles] tile instances, wanted 16" }
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} { missing "[get_full_name $tile] is not linked to the tile netlist" }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
read_spef $top_spef

# A driver counts only if its net has a load: the spare carry outputs of
# adder cells and the clock gates of register banks that synthesis found
# unread drive nothing, are not routed and have no parasitics.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> drivers]} {
  missing "unparsed parasitic annotation report"
}
# Drivers whose nets are only partly annotated are listed after those with
# none, and count alike
if {[regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  incr drivers $partial
}
set unannotated 0
set unloaded    0
set listed      0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  # the timer's own messages may come between the listed drivers
  if {$name eq "" || [string match "Found *" $name] || [string match {\[*} $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1} {
    set net [get_nets -quiet -of_objects $pins]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  } else {
    missing "unannotated driver $name is neither a pin nor a port"
  }
  incr listed
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
                     [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} { incr unannotated } else { incr unloaded }
}
if {$listed != $drivers} { missing "$drivers unannotated drivers reported, $listed listed" }

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# With the tree built the port budgets follow the mean register arrival, as
# they do at each level.
if {$clocking eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clocking eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

puts [format "%-24s %s %s, %s clocks" run $mode $corner $clocking]
puts [format "%-24s %10d" cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]]
puts [format "%-24s %10d" unannotated_nets $unannotated]
puts [format "%-24s %10d" unloaded_drivers $unloaded]
puts [format "%-24s %10.1f ps" setup_wns $setup_wns]
puts [format "%-24s %10.1f ps" setup_tns $setup_tns]
puts [format "%-24s %10.1f ps" hold_wns $hold_wns]
puts [format "%-24s %10.1f ps" hold_tns $hold_tns]

if {$unannotated} { lappend failures "$unannotated nets without parasitics" }
if {$setup_wns < 0} { lappend failures [format "setup WNS %.1f ps" $setup_wns] }
if {$hold_wns < 0}  { lappend failures [format "hold WNS %.1f ps" $hold_wns] }

# Worst slack through each group of tile pins, so that the load bus, the
# broadcast, the stall tree and the collection are each seen across the
# hierarchy. Each group must match pins and paths.
set pin_groups {
  load_data {u_tile_*/load_data*}
  load_en   {u_tile_*/load_en}
  broadcast {u_tile_*/bc_*}
  stall     {u_tile_*/stall}
  result    {u_tile_*/res_*}
}
foreach {group pattern} $pin_groups {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} { missing "no tile pin matches $pattern" }
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      lappend failures "no $kind path through $pattern"
      continue
    }
    puts [format "%-24s %10.1f ps" "${group} ${kind}" [expr {[get_property [lindex $paths 0] slack]}]]
  }
}

# ---------------------------------------------------------------------------
# Outside delays at the tile pins
# ---------------------------------------------------------------------------
# What the top's side of each tile port path takes, in the terms of the
# tile's port budgets: counted from the mean clock arrival at the tile's own
# registers (midway between early and late), with the usable period (period
# less setup uncertainty) as the tile's SDC has it. For an input, the latest
# and earliest data arrival at the pin; for an output, the period less the
# latest arrival that the top's capture allows, and the earliest arrival
# that its hold check allows, turned into an outside minimum delay. These
# are the figures of the tile's port budgets (floorplan, port budgets).
if {$mode eq "func"} {
  set period [get_property [get_clocks clk] period]
  set usable [expr {$period - 27.0}]
  set tile_mean {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![regexp {^(u_tile_[^/]+)/} [get_full_name $pin] -> tile]} continue
    if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] < 0} continue
    set at [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict lappend tile_mean $tile $at
  }
  if {[dict size $tile_mean] != 16} { missing "clock arrivals found in [dict size $tile_mean] tiles, wanted 16" }
  dict for {tile ats} $tile_mean {
    dict set tile_mean $tile [expr {[tcl::mathop::+ {*}$ats] / [llength $ats]}]
  }
  set outside_groups {
    load_data input  {u_tile_*/load_data*}
    load_en   input  {u_tile_*/load_en}
    broadcast input  {u_tile_*/bc_*}
    stall     input  {u_tile_*/stall}
    result    output {u_tile_*/res_*}
    reset     input  {u_tile_*/rst_n}
    scan_in   input  {u_tile_*/scan_in*}
    scan_out  output {u_tile_*/scan_out*}
  }
  foreach {group direction pattern} $outside_groups {
    set most  -1e9
    set least  1e9
    foreach pin [get_pins $pattern] {
      regexp {^(u_tile_[^/]+)/} [get_full_name $pin] -> tile
      set mean [dict get $tile_mean $tile]
      set late  [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
      set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
      if {$direction eq "input"} {
        set long  [expr {$late - $mean}]
        set short [expr {$early - $mean}]
      } else {
        set slack_max [get_property $pin slack_max]
        set slack_min [get_property $pin slack_min]
        # a pin that no constrained path crosses has no slack; such a pin
        # adds nothing to the outside delays
        if {$slack_max > 1e20 || $slack_min > 1e20} continue
        set long  [expr {$usable + $mean - ($late + $slack_max)}]
        set short [expr {$mean + 8.0 - ($early - $slack_min)}]
      }
      set most  [tcl::mathfunc::max $most $long]
      set least [tcl::mathfunc::min $least $short]
    }
    if {$most < -1e8 || $least > 1e8} { missing "no outside delay measured at $pattern" }
    puts [format "%-24s %10.1f ps" "outside ${group} max" $most]
    puts [format "%-24s %10.1f ps" "outside ${group} min" $least]
  }
}

report_checks -path_delay max -group_path_count 10 -digits 1 > $work_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $work_dir/${mode}_${corner}_hold.rpt

# ---------------------------------------------------------------------------
# Insertion delay and skew
# ---------------------------------------------------------------------------
# Latency is the clock arrival at each flop's clock pin, early and late.
# Skew is the spread of the late arrivals over every flop of a clock, in
# the top and all tiles, which is stricter than the skew of related pairs.
if {$clocking eq "ideal"} {
  lappend failures "insertion delay and skew not measured with ideal clocks"
  verdict
}

set early {}
set late  {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    dict lappend early [get_name $clock] [get_property $pin arrival_min_rise]
    dict lappend late  [get_name $clock] [get_property $pin arrival_max_rise]
  }
}
if {$unclocked} { lappend failures "$unclocked flops without a clock" }

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $late $name]} {
    lappend failures "no flop on $name"
    continue
  }
  set lowest  [tcl::mathfunc::min {*}[dict get $early $name]]
  set highest [tcl::mathfunc::max {*}[dict get $late $name]]
  set skew    [expr {$highest - [tcl::mathfunc::min {*}[dict get $late $name]]}]
  puts [format "%-24s %10d" "$name flops" [llength [dict get $late $name]]]
  puts [format "%-24s %10.1f ps" "$name latency_min" $lowest]
  puts [format "%-24s %10.1f ps" "$name latency_max" $highest]
  puts [format "%-24s %10.1f ps" "$name skew" $skew]

  if {$highest > $insertion_limit} { lappend failures [format "%s insertion %.1f ps" $name $highest] }
  if {$skew > $skew_limit} { lappend failures [format "%s skew %.1f ps" $name $skew] }
}

report_clock_skew -digits 1 > $work_dir/${mode}_${corner}_skew.rpt

verdict
