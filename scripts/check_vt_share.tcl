# ===========================================================================
# check_vt_share.tcl     SLVT share of one level's standard cells
# ===========================================================================

set design   $::env(DESIGN)
set stage    $::env(CHECK_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
set limit    32.0

proc verdict {text} {
  puts $text
  exit [string match "FAIL*" $text]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# Level folders, release 1.0's by default
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/mpic_tile"}]
set top_build  [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/mpic_top"}]
set build_dir  [expr {$design eq "mpic_top" ? $top_build : $tile_build}]

set def $build_dir/$stage/$design.def
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "mpic_top"} {
  lappend lefs $tile_build/views/mpic_tile.lef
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
# Count by flavour
# ---------------------------------------------------------------------------
# Taps, fill and decap are left out, and so are the tiles at the top, which
# are counted by their own run.
set counts  [dict create RVT 0 LVT 0 SLVT 0]
set skipped 0
set tiles   0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr tiles
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  switch -regexp $name {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    default          { lappend unknown $name }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "%-10s %s at %s" level $design $stage]
foreach vt {RVT LVT SLVT} {
  puts [format "%-10s %7d  %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
puts [format "%-10s %7d" cells $total]
puts [format "%-10s %7d" physical $skipped]
if {$design eq "mpic_top"} {
  puts [format "%-10s %7d" tiles $tiles]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {[llength $unknown]} {
  verdict "FAIL: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
if {$total == 0} {
  verdict "FAIL: no standard cells in $def"
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit} {
  verdict [format "FAIL: SLVT share of %s %.1f%%, above %.0f%%" $design $share $limit]
}
verdict [format "PASS: SLVT share of %s %.1f%%, at most %.0f%%" $design $share $limit]
