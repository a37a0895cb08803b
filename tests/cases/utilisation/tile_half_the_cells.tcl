# ===========================================================================
# tile_half_the_cells.tcl  every second logic cell removed
# ===========================================================================

set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  if {[incr index] % 2} continue
  odb::dbInst_destroy $inst
}
