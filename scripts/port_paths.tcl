# ===========================================================================
# port_paths.tcl         anatomy of a level's worst input port paths
# ===========================================================================
# Reads a routed level at one corner (CORNER) with its extracted parasitics
# and lists, for the worst setup (SS) or hold (FF) paths from the input
# ports (or to the output ports) that match PORTS, one line a path: slack,
# cell stages, hold buffers (instances that the repair named hold*), routed
# wire length on the path, the distance from the port's pin to the register,
# and that register's clock arrival against the mean register arrival that
# the port budgets count from. A pattern that matches no port or no path
# stops the run.

set ::env(DESIGN) $::env(DESIGN)
source flow/lib/common.tcl

set corner  $::env(CORNER)
set stage   [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set pattern [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : "load_data* bc_*"}]
set count   [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set delay   [expr {$corner eq "FF" ? "min" : "max"}]

read_libraries $corner
read_db $build_dir/$stage/$design.odb
set_layer_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage/$design.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ports [get_ports -quiet $pattern]
if {![llength $ports]} { error "no port matches $pattern" }
set directions [lsort -unique [lmap port $ports { get_property $port direction }]]
if {[llength $directions] != 1} { error "$pattern matches inputs and outputs alike" }
set output [expr {$directions eq "output"}]

# Clock arrival at a register's clock pin, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set mean [mean_clock_arrival clk]
puts [format "level %s, corner %s, %s paths from {%s}, mean register clock arrival %.1f ps" \
        $design $corner $delay $pattern $mean]
puts [format "%8s  %-16s %-52s %6s %5s %7s %7s %7s" \
        slack port "register" stages hold "wire um" "dist um" "clk-mean"]

set paths [find_timing_paths [expr {$output ? "-to" : "-from"}] $ports -path_delay $delay -group_path_count $count \
             -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { error "no $delay path from $pattern" }
set totals {0 0 0 0}
foreach path $paths {
  set points [get_property $path points]
  set start  [get_property [lindex $points 0] pin]
  set end    [get_property $path endpoint]
  # for an output, the port is the path's end and the register its start
  if {$output} { lassign [list $end $start] start end }
  if {$output} { set points [lrange $points 1 end] }
  set stages 0
  set holds  0
  set wire   0.0
  set nets   {}
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set is_port [llength [get_ports -quiet [get_full_name $pin]]]
    if {!$is_port && [get_property $pin direction] eq "output"} {
      incr stages
      if {[string match hold* [get_full_name [$pin instance]]]} { incr holds }
    } else {
      # the routed net, taken through the pin's own database object
      if {$is_port} {
        set dbnet [[$block findBTerm [get_full_name $pin]] getNet]
      } else {
        set dbnet [[sta::sta_to_db_pin $pin] getNet]
      }
      if {$dbnet eq "NULL"} { error "no database net at [get_full_name $pin]" }
      set name [$dbnet getName]
      if {$name ni $nets} {
        lappend nets $name
        if {[$dbnet getWire] ne "NULL"} {
          set wire [expr {$wire + [[$dbnet getWire] getLength] / double($dbu)}]
        }
      }
    }
  }
  set bterm [$block findBTerm [get_full_name $start]]
  set from  [centre [$bterm getBBox]]
  set inst  [$block findInst [get_full_name [$end instance]]]
  set to    [centre [$inst getBBox]]
  set dist  [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / double($dbu)}]
  set clock_pin [get_pins -of_objects [$end instance] -filter "is_clock"]
  set offset [expr {[clock_arrival $clock_pin] - $mean}]
  puts [format "%8.1f  %-16s %-52s %6d %5d %7.1f %7.1f %7.1f" \
          [get_property $path slack] [get_full_name $start] [get_full_name [$end instance]] \
          $stages $holds $wire $dist $offset]
  lset totals 0 [expr {[lindex $totals 0] + $holds}]
  lset totals 1 [expr {[lindex $totals 1] + $wire}]
  lset totals 2 [expr {[lindex $totals 2] + $dist}]
  lset totals 3 [expr {[lindex $totals 3] + $offset}]
}
set n [llength $paths]
puts [format "mean over %d paths: hold buffers %.1f, wire %.1f um, distance %.1f um, clock arrival %+.1f ps from the mean" \
        $n [expr {[lindex $totals 0] / double($n)}] [expr {[lindex $totals 1] / $n}] \
        [expr {[lindex $totals 2] / $n}] [expr {[lindex $totals 3] / $n}]]
