# ===========================================================================
# detail_place.tcl       repair and legal placement stage
# ===========================================================================

source flow/lib/common.tcl

load_stage scan_stitch
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
# Every input that switches gets a buffer of its own, which sign-off asks
# for at each port
buffer_ports -inputs

# An output port gets a buffer of its own unless a buffer or an inverter
# already drives it alone: where its net also feeds logic (a scan output
# taken from a chain's last flop, a ready register read inside), or where a
# register, a tile or a gate drives it. Tie cells, whose ports never
# switch, are left alone.
proc buffer_output_ports {cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "no cell $cell" }
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver_master ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver_master [[[$iterm getInst] getMaster] getName] }
    }
    if {[string match TIE* $driver_master]} continue
    set single [expr {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] < 2}]
    if {$single && ([string match BUF* $driver_master] || [string match INV* $driver_master])} continue
    # The port's net keeps the port's name, as the netlist writer gives it,
    # so that netlist and parasitics name every net alike
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set inst [odb::dbInst_create $block $master port_buffer_$name]
    if {[$net getName] eq [$bterm getName]} {
      $net rename port_driver_$name
    }
    set port_net [odb::dbNet_create $block [$bterm getName]]
    if {$port_net eq "NULL"} { error "no net can take the name of port [$bterm getName]" }
    $bterm disconnect
    $bterm connect $port_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
    # beside the net's driver, where the legaliser finds room more easily
    # than among the port cells at the edge; beside the pin of a tile
    set box [$bterm getBBox]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
      } else {
        set box [[$iterm getInst] getBBox]
      }
    }
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "output ports given a buffer of their own: $count"
}
buffer_output_ports BUFx2_ASAP7_75t_R
flow_step after_port_buffers {}

# scan_en is held by case analysis and would keep all its loads on the port:
# it is freed for the repair alone, so that it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Legal placement and setup repair
# ---------------------------------------------------------------------------
# The chains add a scan input to every flop output: setup is repaired once
# on the legal placement, then legalised again.
detailed_placement
flow_step repair_placed {
  repair_timing -setup
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constrained
check_supplies
if {$design eq "mpic_top"} {
  check_macros
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
save_stage detail_place
report_checks -path_delay max -group_path_count 40 -fields {fanout cap slew} -digits 1 > $build_dir/detail_place/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/detail_place/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/detail_place/electrical.rpt
report_stage detail_place
