# ===========================================================================
# tile_half_slvt.tcl     every second logic cell swapped to SLVT
# ===========================================================================

set db    [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt]} continue
  if {[regexp {^TAPCELL} $base]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}
