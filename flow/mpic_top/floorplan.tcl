# ===========================================================================
# floorplan.tcl          mpic_top die, tiles, strips, taps and pins
# ===========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# ---------------------------------------------------------------------------
# Tiles and units
# ---------------------------------------------------------------------------
set tile       [$db findMaster $tile_master]
set tile_w     [expr {[$tile getWidth] / double($dbu)}]
set tile_h     [expr {[$tile getHeight] / double($dbu)}]

set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile} continue
  if {![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index]} { error "tile [$inst getName] has no index" }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 2 * $tile_columns} { error "found [dict size $tiles] tiles" }

proc unit_region {name} {
  global unit_regions free_cells
  foreach pattern $free_cells {
    if {[string match $pattern $name]} { return "" }
  }
  foreach {region patterns} $unit_regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $region }
    }
  }
  return ""
}

set region_area [dict create west 0.0 centre 0.0 east 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set region [unit_region [$inst getName]]
  if {$region eq ""} continue
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  }
  dict set region_area $region [expr {[dict get $region_area $region] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------
# Height: two tile rows, the row channel and the bands. Strip widths carry
# their units' scan cell area at the strip utilisation over that height.
set core_h [snap_up [expr {$south_band + 2 * $tile_h + $row_channel + $north_band}] $tile_y_grid]

set width {}
foreach region {west centre east} {
  set needed [expr {[dict get $region_area $region] / $core_h / $strip_utilisation}]
  dict set width $region [snap_up [expr {max($needed, $strip_least_width)}] $tile_x_grid]
}

set pitch  [expr {$tile_w + $column_channel}]
set half   [expr {4 * $tile_w + 3 * $column_channel}]
set core_w [expr {[dict get $width west] + $column_channel + $half + $column_channel + [dict get $width centre] \
                  + $column_channel + $half + $column_channel + [dict get $width east]}]
set core_w [snap_up $core_w $tile_x_grid]

set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]
puts [format "strip scan cell area west %.1f centre %.1f east %.1f um2" \
  [dict get $region_area west] [dict get $region_area centre] [dict get $region_area east]]
puts [format "strips west %.2f centre %.2f east %.2f um, die %.3f x %.3f um (%.2f : 1)" \
  [dict get $width west] [dict get $width centre] [dict get $width east] $die_w $die_h [expr {$die_w / $die_h}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Tile placement
# ---------------------------------------------------------------------------
set x0 $core_margin
set y0 $core_margin
set west_edge   [expr {$x0 + [dict get $width west] + $column_channel}]
set centre_x    [expr {$west_edge + $half + $column_channel}]
set east_edge   [expr {$centre_x + [dict get $width centre] + $column_channel}]
set row_y(0)    [snap_up [expr {$y0 + $south_band}] $tile_y_grid]
set row_y(1)    [snap_down [expr {$row_y(0) + $tile_h + $row_channel}] $tile_y_grid]

dict for {index inst} $tiles {
  set column [expr {$index / 2}]
  set row    [expr {$index % 2}]
  if {$column < 4} {
    set x [expr {$west_edge + $column * $pitch}]
  } else {
    set x [expr {$east_edge + ($column - 4) * $pitch}]
  }
  set x [snap_up $x $tile_x_grid]
  set orient [expr {$row ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Keep-out around each tile, so that no cell abuts its pins or rails
foreach inst [dict values $tiles] {
  set box [$inst getBBox]
  set halo [expr {round($tile_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# ---------------------------------------------------------------------------
# Unit regions
# ---------------------------------------------------------------------------
set core_top [expr {$y0 + $core_h}]
set boxes [dict create \
  west   [list $x0 $y0 [expr {$x0 + [dict get $width west]}] $core_top] \
  centre [list $centre_x $y0 [expr {$centre_x + [dict get $width centre]}] $core_top] \
  east   [list [expr {$x0 + $core_w - [dict get $width east]}] $y0 [expr {$x0 + $core_w}] $core_top]]

foreach region {west centre east} {
  lassign [dict get $boxes $region] lx ly ux uy
  set fence [odb::dbRegion_create $block $region]
  odb::dbBox_create $fence [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set group($region) [odb::dbGroup_create $fence $region]
}

set fenced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  set region [unit_region $name]
  if {$region eq ""} continue
  $group($region) addInst $inst
  incr fenced
}
puts "unit regions: $fenced cells fenced"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set centre_lo [expr {$centre_x}]
set centre_hi [expr {$centre_x + [dict get $width centre]}]

set edge_name {west left east right north top south bottom}
foreach {side patterns} $pin_sides {
  set names {}
  set centred {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set is_centred 0
      foreach centre_pattern $centre_pins {
        if {[string match $centre_pattern $name]} { set is_centred 1 }
      }
      if {$is_centred} { lappend centred $name } else { lappend names $name }
    }
  }
  set edge [dict get $edge_name $side]
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region $edge:*
  }
  if {[llength $centred]} {
    set_io_pin_constraint -pin_names $centred -region [format "%s:%.3f-%.3f" $edge $centre_lo $centre_hi]
  }
}

place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}
