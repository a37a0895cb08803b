# ===========================================================================
# port_clock_arrivals.tcl  clock arrival at a tile's port registers
# ===========================================================================
# Reads a routed tile (the final stage of build/mpic_tile in the folder it
# runs in) at one corner (CORNER) with its extracted parasitics and the
# budgets of its functional mode, and writes to ARRIVALS_OUT:
#
#   latency  MEAN MIN MAX SPREAD         over all registers
#   PIN      ARRIVAL                      each port register's clock pin
#
# Arrivals are midway between early and late, as the port budgets take
# them. The port registers are those that a timed path from an input port
# ends at, or that one to an output port starts from, and the clock gates
# whose enable an input port drives (stall, load enable). One corner a
# session, as the views are written.

source flow/lib/common.tcl
set corner $::env(CORNER)
read_libraries $corner
read_db $build_dir/final/$design.odb
set_layer_values
set ::clock_tree_built 1
read_constraints constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef

# one corner loaded: its scene is the only one
set sinks [::clock_arrival::sinks clk]
if {[dict size $sinks] != 1} { error "[dict size $sinks] scenes, wanted one" }
set scene [lindex [dict keys $sinks] 0]
set registers [dict get $sinks $scene]
set times [dict values $registers]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]

set pins {}
proc add_clock_pin {pin} {
  if {[get_property $pin is_port]} return
  set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
  if {$clock_pin ne ""} { dict set ::pins [get_full_name $clock_pin] 1 }
}
foreach port [all_inputs] {
  if {[get_full_name $port] in {clk scan_en test_mode}} continue
  foreach path [find_timing_paths -from $port -group_path_count 5000 -endpoint_path_count 1] {
    add_clock_pin [get_property $path endpoint]
  }
}
foreach port [all_outputs] {
  foreach path [find_timing_paths -to $port -group_path_count 5000 -endpoint_path_count 5000] {
    add_clock_pin [get_property $path startpoint]
  }
}
if {[dict size $pins] < 100} { error "only [dict size $pins] port registers found" }

set out [open $::env(ARRIVALS_OUT) w]
puts $out "# clock arrivals at $corner, ps, midway between early and late: $build_dir/final/$design.odb"
puts $out [format "latency %.2f %.2f %.2f %.2f" $mean $low $high [expr {$high - $low}]]
foreach name [lsort [dict keys $pins]] {
  puts $out [format "%s %.2f" $name [pin_arrival [get_pins $name] $scene]]
}
close $out
puts "clock arrivals of [dict size $pins] port registers and clock gates at $corner written to $::env(ARRIVALS_OUT)"
