# ===========================================================================
# test_flow_checks.tcl   each flow check refuses its bad input
# ===========================================================================

source flow/lib/common.tcl

set missed 0
proc expect_failure {label script} {
  global missed
  if {[catch {uplevel 1 $script} message]} {
    puts "refused as it should: $label ($message)"
  } else {
    puts "MISSED: $label"
    incr missed
  }
}

read_libraries
read_db $build_dir/power/$design.odb
set_layer_values

# tile pushed half off the die
if {$design eq "mpic_top"} {
  set tile [lindex [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] {tile}] 0]
  set inst [[ord::get_db_block] findInst $tile]
  set die [[ord::get_db_block] getDieArea]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$die xMax] - [[$inst getMaster] getWidth] / 2}] [[$inst getBBox] yMin]
  $inst setPlacementStatus FIRM
  expect_failure "tile $tile off the die" {
    check_macros
  }
}

# constraint that matches nothing, and unconstrained endpoints
if {$design eq "mpic_tile"} {
  expect_failure "unmatched port" {
    read_constraints tests/cases/flow_checks/unmatched_port.sdc
  }
  expect_failure "outputs without delay" {
    read_constraints tests/cases/flow_checks/missing_output_delay.sdc
    check_constrained
  }
}

# unconnected supply
set block [ord::get_db_block]
set victim [lindex [$block getInsts] 0]
foreach iterm [$victim getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm disconnect }
}
expect_failure "unconnected supply on [$victim getName]" {
  check_supplies
}

if {$missed} { error "$missed flow checks passed a bad input" }
puts "every flow check refused its bad input"
