# ===========================================================================
# clock.tcl              release 2.0 tile: release 1.0's clock tree
# ===========================================================================
# The tree builder from the clk pin with release 1.0's LVT buffers and skew
# bound; release 1.3's copy of release 1.1's tree does not apply

source flow/mpic_tile_1_1/clock.tcl

# ---------------------------------------------------------------------------
# Latency held to the first pass (design review, D4)
# ---------------------------------------------------------------------------
# The top balances its registers to the tile's mean register latency, and
# the top's input budgets count from that mean, so closure holds the
# tile's latency within 10 ps of the first routed tile's 213.4 ps at SS
# (build of commit 0b6dc6c). A tree built again on a new netlist can come
# out a buffer level shorter (195.7 ps after the loads of the derivative's
# top, 17.7 ps short), so buffers go between the clock pin and the tree's
# root until the estimate lies within half a buffer's step of the target. The
# estimate after the tree read 1 ps below the routed mean.
set latency_target 213.4
set latency_buffer BUFx4_ASAP7_75t_L

proc mean_register_latency {corner} {
  estimate_parasitics -placement
  set pins [dict get [::clock_arrival::sinks clk] $corner]
  set times [dict values $pins]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set port_net [get_nets -of_objects [get_ports clk]]
# A buffer adds about 23 ps here: one more goes in only while the
# latency is short by more than half of the last buffer's step.
set step 18.0
for {set round 0} {$round < 4} {incr round} {
  set mean [mean_register_latency SS]
  if {$round > 0} { set step [expr {$mean - $before}] }
  set short [expr {$latency_target - $mean}]
  puts [format "tile clock latency at SS %.1f ps, target %.1f ps, short by %.1f ps" $mean $latency_target $short]
  if {$short <= $step / 2.0} break
  set before $mean
  set loads [get_pins -of_objects $port_net -filter "direction==input"]
  insert_buffer -buffer_cell $latency_buffer -load_pins $loads \
    -buffer_name clk_latency_$round -net_name clk_latency_net_$round
}
