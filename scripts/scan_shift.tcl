# ===========================================================================
# scan_shift.tcl         scan shift bench inputs for one level
# ===========================================================================

lassign $argv level stage out_dir
set tile_stage [expr {[info exists ::env(TILE_STAGE)] ? $::env(TILE_STAGE) : $stage}]
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/mpic_tile"}]
set top_build  [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/mpic_top"}]
set models     $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

proc read_text {file} {
  if {![file readable $file]} { fail "$file is missing" }
  set in [open $file]
  set text [read $in]
  close $in
  return $text
}

proc write_text {file text} {
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

if {$level ni {mpic_tile mpic_top}} { fail "unknown level '$level'" }
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Chain lengths
# ---------------------------------------------------------------------------
# From the stitch report: tile chain c is chain c of the tile and 4t + c of
# the top, whose own chains follow at 64. An ECO level has no stitch stage
# of its own and names the report of the database that it was built on.
proc read_chains {file} {
  set chains {}
  foreach line [split [read_text $file] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^chain\s+([0-9]+)\s+(\S+)\s+([0-9]+) flops\s+first (\S+)\s+last (\S+)$} $line -> index clock length first last]} {
      fail "$file: unparsed line '$line'"
    }
    dict set chains $index [dict create clock $clock length $length first $first last $last]
  }
  if {![dict size $chains]} { fail "$file holds no chain" }
  return $chains
}

set tile_report [expr {[info exists ::env(TILE_CHAINS)] ? $::env(TILE_CHAINS) : "$tile_build/scan_stitch/chains.rpt"}]
set top_report  [expr {[info exists ::env(TOP_CHAINS)] ? $::env(TOP_CHAINS) : "$top_build/scan_stitch/chains.rpt"}]

set tile_chains [read_chains $tile_report]
if {[lsort -integer [dict keys $tile_chains]] ne {0 1 2 3}} {
  fail "tile chains [dict keys $tile_chains], wanted 0 to 3"
}

if {$level eq "mpic_tile"} {
  set chains $tile_chains
} else {
  set chains {}
  for {set tile 0} {$tile < 16} {incr tile} {
    dict for {index chain} $tile_chains {
      dict set chains [expr {4 * $tile + $index}] $chain
    }
  }
  set top_chains [read_chains $top_report]
  if {[lsort -integer [dict keys $top_chains]] ne {64 65 66 67}} {
    fail "top chains [dict keys $top_chains], wanted 64 to 67"
  }
  set chains [dict merge $chains $top_chains]
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
set level_build [expr {$level eq "mpic_top" ? $top_build : $tile_build}]
set netlists [dict create $level $level_build/$stage/$level.v]
if {$level eq "mpic_top"} {
  dict set netlists mpic_tile $tile_build/$tile_stage/mpic_tile.v
}
set texts {}
dict for {module file} $netlists {
  dict set texts $module [read_text $file]
}

# A case file may damage a copy of a netlist: it edits the dict texts.
if {[info exists ::env(CHECK_EDIT)]} {
  puts "applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set netlist_files {}
dict for {module text} $texts {
  set file $out_dir/$module.v
  write_text $file $text
  lappend netlist_files $file
}

# ---------------------------------------------------------------------------
# Cell flavours
# ---------------------------------------------------------------------------
# The PDK's behavioural models exist in RVT only. Each LVT and SLVT master in
# use gets a wrapper of the same ports around its RVT model.
set model_files {}
foreach file [lsort [glob -nocomplain $models/asap7sc7p5t_*_RVT_*.v]] {
  lappend model_files $file
}
lappend model_files $models/empty.v

set ports {}
foreach file $model_files {
  set text [read_text $file]
  foreach {match name header} [regexp -all -inline {\nmodule\s+(\w+)\s*(\([^)]*\))?\s*;} $text] {
    set start [string first $match $text]
    set body  [string range $text $start [string first endmodule $text $start]]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} $body]
    dict set ports $name [list $header $declarations]
  }
}

set masters {}
dict for {module text} $texts {
  foreach {match master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s} $text] {
    dict set masters $master 1
  }
}

set wrappers "// LVT and SLVT masters on the RVT models\n"
set wrapped 0
foreach master [lsort [dict keys $masters]] {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} continue
  set model ${base}_ASAP7_75t_R
  if {![dict exists $ports $model]} { fail "no model of $master" }
  if {$flavour eq "R"} continue
  lassign [dict get $ports $model] header declarations
  append wrappers "\nmodule $master $header;\n"
  foreach declaration $declarations {
    append wrappers "  [string trim $declaration]\n"
  }
  if {$header eq ""} {
    append wrappers "endmodule\n"
  } else {
    append wrappers "  $model u_cell (.*);\nendmodule\n"
  }
  incr wrapped
}
write_text $out_dir/cells.v $wrappers

# ---------------------------------------------------------------------------
# Bench parameters and the design instance
# ---------------------------------------------------------------------------
set text  [dict get $texts $level]
set start [string first "module $level (" $text]
set end   [string first "\n\n" $text $start]
if {$start < 0 || $end < 0} { fail "no module header of $level in its netlist" }
set header [string range $text $start $end]
set port_list [string range $header [string first ( $header]+1 [string first ) $header]-1]

set count   [dict size $chains]
set indices [lsort -integer [dict keys $chains]]
if {[lindex $indices 0] != 0 || [lindex $indices end] != $count - 1} {
  fail "chain indices $indices are not 0 to [expr {$count - 1}]"
}
set lengths [lmap index $indices { dict get $chains $index length }]

set parameters ""
append parameters "localparam string LEVEL   = \"$level\";\n"
append parameters "localparam int    CHAINS  = $count;\n"
append parameters "localparam int    LONGEST = [tcl::mathfunc::max {*}$lengths];\n"
append parameters "localparam int    LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
write_text $out_dir/scan_shift_chains.svh $parameters

set connections {}
foreach {match direction width port} [regexp -all -inline -line {^\s*(input|output)\s+(\[[^\]]*\])?\s*(\w+);} $header] {
  switch -glob "$direction $port" {
    "input clk" -
    "input apb_clk"   { set value clock }
    "input *rst_n"    -
    "input test_mode" -
    "input scan_en"   { set value "1'b1" }
    "input scan_in"   { set value scan_in }
    "output scan_out" { set value scan_out }
    "input *"         { set value "'0" }
    default           { set value "" }
  }
  lappend connections [format "  .%-10s (%s)" $port $value]
}
if {[llength $connections] != [llength [split [string map {" " "" "\n" ""} $port_list] ,]]} {
  fail "unparsed ports in the header of $level"
}
write_text $out_dir/scan_shift_dut.svh "$level dut (\n[join $connections ",\n"]\n);\n"

# ---------------------------------------------------------------------------
# File list
# ---------------------------------------------------------------------------
set files [concat $model_files [list $out_dir/cells.v] $netlist_files [list scripts/scan_shift_tb.sv]]
write_text $out_dir/files.f "+incdir+$out_dir\n[join $files \n]\n"

puts [format "scan shift bench of %s at %s: %d chains of %d to %d flops, %d wrapped masters" \
  $level $stage $count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $wrapped]
