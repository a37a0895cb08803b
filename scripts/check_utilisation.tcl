# ===========================================================================
# check_utilisation.tcl  placed tile cell area over core area
# ===========================================================================

set design   $::env(DESIGN)
set stage    $::env(CHECK_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

# Band around the 58% start, wide enough for the repair and the tree
set lowest  55.0
set highest 70.0

proc verdict {text} {
  puts $text
  exit [string match "FAIL*" $text]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {$design ne "mpic_tile"} {
  verdict "FAIL: the utilisation band is set for mpic_tile, not $design"
}
set build_dir [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/mpic_tile"}]
set def $build_dir/$stage/$design.def
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file [concat $lefs [list $def]] {
  if {![file readable $file]} { verdict "FAIL: $file is missing" }
}

foreach lef $lefs {
  read_lef $lef
}
read_def $def

if {[info exists ::env(CHECK_EDIT)]} {
  puts "applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area     0.0
set physical_area 0.0
set cells         0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set utilisation [expr {100.0 * $cell_area / max($core_area, 1e-9)}]
puts [format "%-16s %s at %s" level $design $stage]
puts [format "%-16s %.3f x %.3f um" core [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "%-16s %10.1f um2" core_area $core_area]
puts [format "%-16s %10.1f um2 (%d cells)" cell_area $cell_area $cells]
puts [format "%-16s %10.1f um2" physical_area $physical_area]
puts [format "%-16s %10.1f%%" utilisation $utilisation]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$cells == 0 || $core_area <= 0.0} {
  verdict "FAIL: no cells or no core in $def"
}
if {$utilisation < $lowest || $utilisation > $highest} {
  verdict [format "FAIL: utilisation of %s %.1f%%, outside %.0f to %.0f%%" $design $utilisation $lowest $highest]
}
verdict [format "PASS: utilisation of %s %.1f%%, within %.0f to %.0f%%" $design $utilisation $lowest $highest]
