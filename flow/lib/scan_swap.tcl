# ===========================================================================
# scan_swap.tcl          replace every flop by its scan twin
# ===========================================================================

source flow/lib/common.tcl

load_stage floorplan

# ---------------------------------------------------------------------------
# DFFHQN to SDFH
# ---------------------------------------------------------------------------
# Each DFFHQNxN becomes SDFHxN of the same threshold. Both drive only QN, so
# the stored polarity is kept. SE joins scan_en here; SI stays open until
# the chains are stitched by location after global placement. A flop keeps
# its unit region. The stock scan_replace is not used, since it crashes on
# this kit.
set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} continue

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  if {$group ne "NULL"} { $group addInst $scan }
  incr swapped
}

puts "scan swap: $swapped flops replaced by SDFH"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF(HQN|HQ|LQ|LQN)x}]]
if {$left} { error "$left plain flops remain after the scan swap" }

save_stage scan_swap
report_stage scan_swap 0
