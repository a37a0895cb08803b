# ===========================================================================
# port_eco.tcl           release 2.0 top: port paths without the
#                        reference register's shared clock path
# ===========================================================================
# A scripted ECO on the routed top after its swap stage. The top's output
# delays count from the register nearest the mean clock arrival (the
# sign-off's reference pin). On the top of the build of f046222 that was
# the reset synchroniser's first stage, so the paths that its second stage
# launches to res_valid, prior_ready and pix_ready shared almost all of
# their clock path with the reference and took 62.1 ps of reconvergence
# credit: +22.6 ps at the top, and -35.2 ps in the flat run, whose
# reference is a tile register (16.5 ps of credit).
#
# The ECO times the port paths alone (from the input ports and to the
# output ports), with no reconvergence credit, and steps their cells to a faster threshold of the
# same footprint until each meets its delay: no cell moves and no wire
# changes. Clock tree cells and clock gates keep their cells. Hold at FF
# must not fall below the level's margin, or its value before the ECO
# where that was lower, or the stage fails. The port paths are aimed 15 ps
# past their delays: timing all of them without the credit (build of
# 91f6b32) read prior_valid into the prior FIFO's ready register at
# +6.2 ps or better at the top, and the flat run read -5.4 ps, since the
# flat reference register is a tile's and arrives 11.6 ps later on that
# path's reading. It writes the eco stage's
# database again. Timing the outputs alone (build of 724fded) left
# prior_valid into the prior FIFO's ready register at -5.4 ps in the flat
# run, the same reference seen from an input.

source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage eco {SS FF}
unset_dont_use $dont_use_cells

set work $build_dir/eco/port_eco
file mkdir $work
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/$design.spef
read_spef $work/$design.spef

set hold_before [worst_slack -min -scene FF]

# Clock cells keep their cells
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set hold_it [string match ICG* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if {$hold_it} break
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[$net getSigType] eq "CLOCK"} { set hold_it 1 }
  }
  if {$hold_it && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# Only the port paths are timed here: a path from a register or a tile
# output to a register, a clock gate or a tile input is left out
set launches  [concat [all_registers -clock_pins] \
                      [get_pins -quiet -of_objects [get_cells u_tile_*] -filter "direction==output"]]
set registers [all_registers -data_pins]
set gates     [get_pins -quiet -hierarchical -filter "lib_pin_name==ENA"]
set tiles     [get_pins -quiet -of_objects [get_cells u_tile_*] -filter "direction==input"]
set_false_path -setup -from $launches -to $registers
if {[llength $gates]} { set_false_path -setup -from $launches -to $gates }
if {[llength $tiles]} { set_false_path -setup -from $launches -to $tiles }
set sta_crpr_enabled 0

set outputs_before [worst_slack -max -scene SS]
set cells_before [dict create]
foreach inst [get_cells *] { dict set cells_before [get_full_name $inst] [get_property $inst ref_name] }
puts [format "port ECO: before, port path setup %.2f ps at SS without reconvergence credit, hold %.2f ps at FF" \
  $outputs_before $hold_before]
set margin 15.0
if {$outputs_before < $margin} {
  repair_timing -setup -setup_margin $margin -sequence vt_swap -match_cell_footprint -skip_cell_moves
}
set outputs_after [worst_slack -max -scene SS]

set sta_crpr_enabled 1
set hold_after [worst_slack -min -scene FF]
set changed 0
set out [open $work/changes.tsv w]
puts $out "instance\tbefore\tafter"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {![dict exists $cells_before $name]} { error "port ECO: new cell $name" }
  set cell [get_property $inst ref_name]
  if {[dict get $cells_before $name] ne $cell} {
    puts $out "$name\t[dict get $cells_before $name]\t$cell"
    incr changed
  }
}
close $out
if {[llength [get_cells *]] != [dict size $cells_before]} { error "port ECO: the cell count changed" }
foreach inst $kept { $inst setDoNotTouch 0 }
puts [format "port ECO: after, port path setup %.2f ps at SS without reconvergence credit, hold %.2f ps at FF; %d cells stepped (%s)" \
  $outputs_after $hold_after $changed $work/changes.tsv]

if {$outputs_after < 0.0} {
  error [format "port ECO: port path setup %.2f ps at SS without reconvergence credit" $outputs_after]
}
if {$hold_after < min($hold_margin, $hold_before)} {
  error [format "port ECO: hold %.2f ps at FF after the ECO, below %.2f ps" $hold_after [expr {min($hold_margin, $hold_before)}]]
}
save_stage eco
