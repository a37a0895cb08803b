# ===========================================================================
# order_map.tcl          result register inputs of the released tile
# ===========================================================================

source flow/lib/common.tcl

read_libraries SS
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set map_dir $::env(ECO_MAP_DIR)
file mkdir $map_dir

# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------
# Each result bit's D pin is driven by a two-input reset gate. One input
# carries its parameter bit, straight from the register's QN or through
# inverters and buffers; that input is the one the selects take over.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc trace_to_register {net register depth} {
  set driver [driver_of $net]
  if {$driver eq "" || $depth > 4} { return -1 }
  set inst [$driver getInst]
  if {[string map {\\ ""} [$inst getName]] eq $register} {
    if {[[$driver getMTerm] getName] ne "QN"} { return -1 }
    return 1
  }
  set cell [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF|HB)} $cell]} { return -1 }
  set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]
  if {[llength $inputs] != 1} { return -1 }
  set upstream [trace_to_register [[lindex $inputs 0] getNet] $register [expr {$depth + 1}]]
  if {$upstream < 0} { return -1 }
  expr {[string match INV* $cell] ? 1 - $upstream : $upstream}
}

set map [open $map_dir/result_inputs.tsv w]
puts $map "bit\tgate\tpin\tnet\tinverted"
set inverted_mask 0
for {set bit 0} {$bit < 64} {incr bit} {
  set flop [$block findInst "u_update.u_result.g_group\[0\].bank\[$bit\]\$_DFF_P_"]
  if {$flop eq "NULL"} { error "no result register bit $bit" }
  set gate [[driver_of [[$flop findITerm D] getNet]] getInst]
  set register "u_update.g_param\[[expr {$bit / 16}]\].u_param.g_group\[0\].bank\[[expr {$bit % 16}]\]\$_DFF_P_"
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set polarity [trace_to_register [$iterm getNet] $register 0]
    if {$polarity >= 0} { lappend found [list $iterm $polarity] }
  }
  if {[llength $found] != 1} {
    error "result bit $bit: gate [$gate getName] has [llength $found] inputs from $register"
  }
  lassign [lindex $found 0] iterm polarity
  puts $map [join [list $bit [$gate getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] $polarity] \t]
  if {$polarity} { set inverted_mask [expr {$inverted_mask | (1 << $bit)}] }
}
close $map

# ---------------------------------------------------------------------------
# Select logic
# ---------------------------------------------------------------------------
# The release's order rule on the nets at the reset gates, in their own
# polarity, for synthesis
set mask [format "64'h%016llx" $inverted_mask]
set out [open $map_dir/result_order.v w]
puts $out "module result_order (
  input  logic \[63:0\] held,
  output logic \[63:0\] ordered
);

  localparam logic \[63:0\] INVERTED = $mask;

  logic \[63:0\] param;
  logic        swap;

  assign param = held ^ INVERTED;
  assign swap = (param\[63:48\] != 16'd0) && ((param\[31:16\] == 16'd0) || (param\[47:32\] < param\[15:0\]));
  assign ordered = (swap ? {param\[31:0\], param\[63:32\]} : param) ^ INVERTED;

endmodule"
close $out
puts "result inputs traced: 64 bits, inverted mask $mask"
