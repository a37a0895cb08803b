# ===========================================================================
# handoff_manifest.tcl   manifest of one level's hand-off files
# ===========================================================================

lassign $argv design out_dir work_dir tolerance
set generator scripts/handoff_manifest.tcl
set manifest  $out_dir/MANIFEST.txt

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

# ---------------------------------------------------------------------------
# Release
# ---------------------------------------------------------------------------
# An ECO release names the release that it changes and the patch of its
# sources
if {![info exists ::env(HANDOFF_RELEASE)] || $::env(HANDOFF_RELEASE) eq ""} { fail "no release named in HANDOFF_RELEASE" }
set release $::env(HANDOFF_RELEASE)
set target  [expr {[info exists ::env(HANDOFF_TARGET)] ? $::env(HANDOFF_TARGET) : "handoff"}]
set base    [expr {[info exists ::env(HANDOFF_BASE)] ? $::env(HANDOFF_BASE) : ""}]
set patch   [expr {[info exists ::env(HANDOFF_PATCH)] ? $::env(HANDOFF_PATCH) : ""}]
if {$base ne ""} {
  if {$patch eq "" || ![file readable $patch]} { fail "ECO release $release names no readable patch: '$patch'" }
  set release "$release, an ECO on release $base"
  set patch_sum [lindex [exec sha256sum $patch] 0]
}

# ---------------------------------------------------------------------------
# Source tree
# ---------------------------------------------------------------------------
if {[catch {exec git rev-parse HEAD} commit]} { fail "no commit: $commit" }
if {[catch {exec git status --porcelain} changes]} { fail "no tree status: $changes" }
set changed [lmap line [split $changes \n] { string trim $line }]
set changed [lsearch -all -inline -not -exact $changed {}]

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
# name, contents, corner, mode
set files [list \
  [list $design.gds        "layout"                all all] \
  [list $design.lef        "abstract"              all all] \
  [list ${design}_SS.lib   "timing model"          SS  all] \
  [list ${design}_TT.lib   "timing model"          TT  all] \
  [list ${design}_FF.lib   "timing model"          FF  all] \
  [list $design.v          "routed netlist"        all all] \
  [list $design.spef       "extracted parasitics"  all all] \
  [list ${design}_func.sdc "constraints"           all func] \
  [list ${design}_shift.sdc "constraints"          all shift] \
]
if {$design eq "mpic_top"} {
  lset files 0 1 "layout, tiles merged"
}

set corners {}
foreach corner {SS TT FF} {
  set file $out_dir/${design}_$corner.lib
  if {![file readable $file]} { fail "$file is missing" }
  set in [open $file]
  set head [read $in 4000]
  close $in
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage] ||
      ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
    fail "no operating point in $file"
  }
  lappend corners [format "%s %.2f V, %g C" $corner $voltage $temperature]
}

set rows {}
foreach entry $files {
  lassign $entry name contents corner mode
  set file $out_dir/$name
  if {![file readable $file] || [file size $file] == 0} { fail "$file is missing or empty" }
  set sum [lindex [exec sha256sum $file] 0]
  lappend rows [format "%-20s %-22s %-6s %-6s %12d  %s" $name $contents $corner $mode [file size $file] $sum]
}

# ---------------------------------------------------------------------------
# Read-back figures
# ---------------------------------------------------------------------------
# Every mode, corner, check and class gets a row, with a dash where a run
# left no figure, and every run its verdict
proc read_lines {file} {
  if {![file readable $file]} { return {} }
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  return $lines
}

proc verdict {log} {
  set found "FAIL: no verdict in $log"
  foreach line [read_lines $log] {
    if {[regexp {^(PASS|FAIL): } $line]} { set found $line }
  }
  return $found
}

set number {-?[0-9.]+|none}
set figures {}
set gate_notes {}
set verdicts {}
foreach mode {func shift} {
  set flow {}
  foreach line [read_lines $work_dir/flow_$mode.txt] {
    if {[regexp "^$mode (\\S+) (setup|hold) (outputs|cells) ($number) (\\S+)\$" $line -> corner check class value end]} {
      dict set flow "$corner $check $class" [list $value $end]
    }
  }
  foreach corner {SS FF} {
    set readback {}
    set log $work_dir/readback_${mode}_$corner.log
    foreach line [read_lines $log] {
      if {[regexp "^$design $mode $corner (setup|hold) (outputs|cells) +flow +\\S+ +read-back +($number)" $line -> check class value]} {
        dict set readback "$check $class" $value
      }
    }
    lappend verdicts [verdict $log]

    set sta {}
    set log $work_dir/sta_${mode}_$corner.log
    foreach line [read_lines $log] {
      if {[regexp "^$design $mode $corner (setup|hold) (outputs|cells) +flow +\\S+ +OpenSTA +($number)(?: +difference +(\\S+) ps +allowed +(\\S+) to (\\S+) ps)?" $line -> check class value difference low high]} {
        if {$difference eq ""} { set difference - ; set low - ; set high - }
        dict set sta "$check $class" [list $value $difference "$low to $high"]
      } elseif {$corner eq "SS" && [regexp "^$design $mode SS held gates +(.*)\$" $line -> text]} {
        lappend gate_notes "$mode: $text"
      } elseif {$corner eq "SS" && [regexp "^$design $mode SS enable held +(.*)\$" $line -> text]} {
        set note "  held by their enable, registers behind each:"
        foreach group [split [string map {", " \n} $text] \n] {
          if {[string length "$note $group,"] > 70} {
            lappend gate_notes $note
            set note "   "
          }
          append note " $group,"
        }
        lappend gate_notes [string trimright $note ,]
      }
    }
    lappend verdicts [verdict $log]

    foreach check {setup hold} {
      foreach class {outputs cells} {
        set key "$check $class"
        lassign {- -} flow_value end
        lassign {- - -} sta_value difference allowed
        set readback_value -
        if {[dict exists $flow "$corner $key"]} { lassign [dict get $flow "$corner $key"] flow_value end }
        if {[dict exists $sta $key]} { lassign [dict get $sta $key] sta_value difference allowed }
        if {[dict exists $readback $key]} { set readback_value [dict get $readback $key] }
        lappend figures [format "%-5s %-6s %-5s %-7s %11s %11s %11s %10s  %-20s %s" \
          $mode $corner $check $class $flow_value $readback_value $sta_value $difference $allowed $end]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------
set rule [string repeat = 75]
set out [open $manifest w]
puts $out $rule
puts $out "$design hand-off"
puts $out "Written by $generator from make $target; do not edit."
puts $out $rule
puts $out ""
puts $out [format "%-10s %s" release $release]
puts $out [format "%-10s %s" commit $commit]
if {$base ne ""} {
  puts $out [format "%-10s %s, applied to a copy of the sources" patch $patch]
  puts $out [format "%-10s %s" "" "sha256 $patch_sum"]
}
if {[llength $changed]} {
  puts $out [format "%-10s %s" tree "modified, [llength $changed] paths differ from the commit:"]
  foreach path $changed {
    puts $out [format "%-10s   %s" "" $path]
  }
} else {
  puts $out [format "%-10s %s" tree clean]
}
puts $out [format "%-10s %s" corners [join $corners {; }]]
puts $out [format "%-10s %s" modes "func (functional), shift (scan shift)"]
puts $out ""
puts $out "The layout, abstract, netlist and parasitics serve every corner and mode."
puts $out "ASAP7 has one set of extraction rules, so one SPEF serves every corner."
puts $out "Each SDC gives every port delay against a literal reference register and"
puts $out "reads without the sign-off helper."
puts $out ""
puts $out [format "%-20s %-22s %-6s %-6s %12s  %s" file contents corner mode bytes sha256]
foreach row $rows {
  puts $out $row
}
puts $out ""
puts $out "Worst slack in ps, apart for paths that end at output ports and paths that"
puts $out "end at cells. flow is the place-and-route timer on the routed database with"
puts $out "the SDC of constraints/. read-back is the same timer reading the files above"
puts $out "with the platform's cell libraries and abstracts, and must agree with flow"
puts $out "within $tolerance ps. OpenSTA reads the same files with the clock gate copies"
puts $out "described below, and must stay within the allowed difference."
puts $out ""
puts $out [format "%-5s %-6s %-5s %-7s %11s %11s %11s %10s  %-20s %s" \
  mode corner check ends flow read-back OpenSTA difference allowed "flow's worst end"]
foreach row $figures {
  puts $out $row
}
puts $out ""
puts $out "Notes for timing these views in OpenSTA:"
puts $out ""
puts $out "- Clock gates. The stock ICG cells give their falling-only CLK to GCLK arc"
puts $out "  the condition (ENA) + (!ENA * SE). Where ENA or SE is held at 1, OpenSTA"
puts $out "  then disables the default arc, which carries the only rising edge, and"
puts $out "  leaves every register behind that gate untimed. Read the sequential"
puts $out "  libraries from copies with that condition taken off the falling arc,"
puts $out "  as scripts/handoff_sta.tcl does. Gates held open:"
foreach note $gate_notes {
  puts $out "    $note"
}
puts $out "- Output delays. OpenSTA times an output port against the late clock"
puts $out "  arrival at the reference register for setup and the early one for hold,"
puts $out "  without removing the shared tree's pessimism. Its slack at outputs reads"
puts $out "  higher than the flow's by up to the late-over-early spread at that"
puts $out "  register, the upper end of the allowed difference on outputs."
puts $out "- Delay calculation. Slews and input port drivers differ from the flow's"
puts $out "  by fractions of a ps, within the allowed difference on cells."
puts $out ""
foreach line $verdicts {
  puts $out $line
}
close $out
puts "PASS: $manifest"
