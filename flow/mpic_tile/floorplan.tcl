# ===========================================================================
# floorplan.tcl          mpic_tile die, rows, taps and pins
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Size from the scan netlist
# ---------------------------------------------------------------------------
# Each flop counts at the area of the SDFH twin that replaces it
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set row_height  0.27
set site_width  0.054
set core_target [expr {$cell_area / $utilisation}]
set rows        [expr {2 * int(ceil(sqrt($core_target * $aspect_ratio) / $row_height / 2.0))}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(ceil($core_target / $core_height / $site_width))}]

# The outline stays as it was fixed at RTL freeze
if {[info exists core_sites_rows]} {
  lassign $core_sites_rows sites rows
  set core_height [expr {$rows * $row_height}]
  puts [format "outline fixed: %d sites, %d rows, %.1f%% of the core filled at start" \
    $sites $rows [expr {100.0 * $cell_area / ($sites * $site_width * $core_height)}]]
}
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "scan cell area %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $cell_area $core_width $core_height $rows $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Pins sit on every free M5 track position of an even spread, clear of the
# M5 supply straps, with a gap of four pin places between groups.
set track_offset 0.012
set track_pitch  0.048
set clearance    0.1

set blocked {}
foreach strap $power_straps {
  lassign $strap layer width spacing pitch offset
  if {$layer ne $pin_layer} continue
  for {set x [expr {$core_margin + $offset}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    lappend blocked [list [expr {$x - $clearance}] [expr {$x + 2 * $width + $spacing + $clearance}]]
  }
}

set free_tracks {}
for {set x $track_offset} {$x < $die_width - 0.5} {set x [expr {$x + $track_pitch}]} {
  if {$x < 0.5} continue
  set clear 1
  foreach range $blocked {
    if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} { set clear 0 }
  }
  if {$clear} { lappend free_tracks $x }
}

set slots {}
foreach group $pin_groups {
  if {[llength $slots]} { lappend slots - - - - }
  foreach pattern $group {
    set ports [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $ports]} { error "pin group pattern $pattern matches no port" }
    lappend slots {*}$ports
  }
}

set step [expr {double([llength $free_tracks]) / [llength $slots]}]
if {$step < 2.0} { error "[llength $slots] pin places do not fit [llength $free_tracks] free tracks at two tracks each" }

set index 0
foreach name $slots {
  if {$name ne "-"} {
    set x [lindex $free_tracks [expr {int($index * $step)}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
  }
  incr index
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}
