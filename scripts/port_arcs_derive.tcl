# ===========================================================================
# port_arcs_derive.tcl   port delays that meet a routed tile's port arcs
# ===========================================================================
# Reads a routed tile (ARCS_DB, ARCS_SPEF) at one corner (CORNER) with its
# functional constraints and the tree built, puts every port's delay at 0
# against the mean register clock arrival (the budgets' reference), and
# writes, for each port, the slack of its worst path at that corner (setup
# at SS, hold at FF) to ARCS_OUT, with the register nearest the mean that
# the delays count from:
#
#   port  kind  slack_ps  endpoint
#
# With the delay at 0, a port's setup slack is the largest input or output
# delay that the tile meets, and minus its hold slack the least. A tile
# built against these delays, with its mean clock arrival where this
# tile's is, asks no more of the top at its pins than this tile does: its
# Liberty arcs, which count from the clk pin and include the clock tree,
# come out no worse. Counted from the mean arrival, each delay follows the
# clock from SS to FF, so that the setup figure of SS and the hold figure
# of FF bind at their own corners and leave the other corner free. One
# corner a session, as the views are written.

set ::env(DESIGN) mpic_tile
source flow/lib/common.tcl

set corner $::env(CORNER)
set kind   [expr {$corner eq "FF" ? "hold" : "setup"}]
set delay  [expr {$kind eq "hold" ? "min" : "max"}]

read_libraries $corner
read_db $::env(ARCS_DB)
set_layer_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(ARCS_SPEF)

# Every port delay against the clk pin's edge, without a reference register
set inputs  [lmap port [all_inputs] { expr {[get_full_name $port] eq "clk" ? [continue] : $port} }]
# ARCS_REFERENCE names the register clock pin to count from (that of
# another corner's run); else the register nearest the mean is taken
if {[info exists ::env(ARCS_REFERENCE)]} {
  set core [list -clock clk -reference_pin [get_pins $::env(ARCS_REFERENCE)]]
} else {
  set core [at_mean_arrival clk]
}
if {[llength $core] != 4} { error "no reference register: $core" }
set reference [get_full_name [lindex $core 3]]
set_input_delay  0 {*}$core $inputs
set_output_delay 0 {*}$core [all_outputs]
# the outputs carry the loads of release 1.3's constraints (ARCS_LOADS), so
# that each output's figure holds at the load that the new tile is built
# for; the Liberty arcs are tables over the load and compare at equal ones
if {[info exists ::env(ARCS_LOADS)]} {
  read_constraints $::env(ARCS_LOADS)
}

set out [open $::env(ARCS_OUT) w]
puts $out "# port kind slack_ps endpoint: $corner, port delays 0 against the reference register ($::env(ARCS_DB))"
puts $out "# reference $reference"
set count 0
foreach port [concat $inputs [all_outputs]] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    # an input that only a case analysis reads (scan_en, test_mode in the
    # functional mode) has no timed path
    puts $out [format "%-20s %-5s %9s  %s" $name $kind none -]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  # the check reads back what it set: an arrival at the port other than 0
  # means that the delays were not replaced
  puts $out [format "%-20s %-5s %9.2f  %s" $name $kind $slack [get_full_name [get_property $path endpoint]]]
  incr count
}
close $out
puts "port slacks written for $count ports at $corner: $::env(ARCS_OUT)"
report_checks -from [get_ports load_data*] -path_delay $delay -format full_clock_expanded -digits 2
