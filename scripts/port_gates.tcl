# ===========================================================================
# port_gates.tcl         the top's clock gates whose enable an input port reaches
# ===========================================================================
# For each clock gate of the top whose enable is reached from one of the
# ports in PORT_GATES_PORTS (pix_valid, prior_valid, res_ready by default),
# on a stage's database with its extracted parasitics: the ports that
# reach it, its clock pin arrival and the mean arrival of its registers at
# SS, the buffer levels below it, the setup slack at its enable at SS and
# the hold slack at FF, in the functional mode.
#
#   PORT_GATES_STAGE=final PORT_GATES_SPEF=FILE PORT_GATES_OUT=FILE \
#     DESIGN=mpic_top <router> scripts/port_gates.tcl
#
# PORT_GATES_SPEF may be one file for both corners or 'SS=FILE FF=FILE'.
# Fails when no gate is found, when a gate has no registers, or when a
# slack or arrival can't be read.

source flow/lib/common.tcl

set stage $::env(PORT_GATES_STAGE)
set ports [expr {[info exists ::env(PORT_GATES_PORTS)] ? $::env(PORT_GATES_PORTS) : {pix_valid prior_valid res_ready}}]
read_libraries {SS FF}
read_db $build_dir/$stage/$design.odb
set_layer_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set spef $::env(PORT_GATES_SPEF)
if {[string match *=* $spef]} {
  foreach item $spef {
    lassign [split $item =] corner file
    read_spef -corner $corner $file
  }
} else {
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}

proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Register clock pins below a gate, through clock buffers and inverters
proc gate_sinks {pin depth} {
  set out {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set inst [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $inst ref_name]]} {
      lappend out {*}[gate_sinks [get_pins -of_objects $inst -filter "direction==output"] [expr {$depth + 1}]]
    } else {
      lappend out [list $load $depth]
    }
  }
  return $out
}

proc enable_slack {pin kind corner} {
  set path [find_timing_paths -to $pin -path_delay $kind -scene $corner]
  if {$path eq ""} { error "no $kind path to [get_full_name $pin] at $corner" }
  get_property $path slack
}

set out [open $::env(PORT_GATES_OUT) w]
puts $out [format "%-50s %-22s %8s %8s %6s %9s %9s  %s" gate cell "clk SS" "regs SS" levels "setup SS" "hold FF" ports]
set count 0
foreach inst [get_cells -hierarchical -filter "ref_name=~ICG*"] {
  set ena [get_pins -of_objects $inst -filter "lib_pin_name==ENA"]
  set reached {}
  foreach start [get_fanin -to $ena -startpoints_only] {
    if {[get_property $start is_port] && [lsearch -exact $ports [get_name $start]] >= 0} {
      lappend reached [get_name $start]
    }
  }
  if {$reached eq ""} continue
  set sinks [gate_sinks [get_pins -of_objects $inst -filter "lib_pin_name==GCLK"] 0]
  if {$sinks eq ""} { error "[get_full_name $inst] drives no register" }
  set times {}
  set levels {}
  foreach sink $sinks {
    lappend times [rise_arrival [lindex $sink 0] SS]
    lappend levels [lindex $sink 1]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set clock [rise_arrival [get_pins -of_objects $inst -filter "lib_pin_name==CLK"] SS]
  set setup [enable_slack $ena max SS]
  set hold  [enable_slack $ena min FF]
  puts $out [format "%-50s %-22s %8.1f %8.1f %6s %9.1f %9.1f  %s" [get_full_name $inst] [get_property $inst ref_name] \
    $clock $mean "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" $setup $hold [lsort -unique $reached]]
  incr count
}
close $out
if {$count == 0} { error "no clock gate's enable is reached from $ports" }
puts "port gates: $count written to $::env(PORT_GATES_OUT)"
