# ===========================================================================
# cut_chain_2.tcl        first flop of tile chain 2 fed a constant
# ===========================================================================

set name  [string map {\\ ""} [dict get $chains 2 first]]
set text  [dict get $texts mpic_tile]
set start [string first "\\$name " $text]
set pin   [string first ".SI(" $text $start]
set end   [string first ")" $text $pin]
if {$start < 0 || $pin < 0} { error "flop $name not found in the tile netlist" }
dict set texts mpic_tile [string replace $text $pin $end ".SI(1'b0)"]
