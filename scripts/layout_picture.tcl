# ===========================================================================
# layout_picture.tcl     PNG of a stage's DEF
# ===========================================================================

set design   $::env(DESIGN)
set def      $::env(PICTURE_DEF)
set picture  $::env(PICTURE_PNG)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "mpic_top"} {
  read_lef build/mpic_tile/views/mpic_tile.lef
}
read_def $def

# Supply straps would cover the cells at this scale
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}

# longer side 600 pixels
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max([$die dx], [$die dy]) / 600.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution $resolution $picture
