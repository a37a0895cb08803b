# ===========================================================================
# top_downstep.tcl       the top's cells back down a threshold step where
#                        a path into or out of the new tile misses setup
# ===========================================================================
# Release 1.3 keeps release 1.2's top. Where one of its paths misses setup
# at SS against the new tile's views, a top cell on that path may go back
# down a threshold step (RVT to LVT, LVT to SLVT) in place: the twins
# share footprint and pins, so no cell moves and no wire changes (plan,
# section 11). The level is timed in two scenes at SS, one with the
# sign-off's extraction of the top's wires (DOWNSTEP_SPEF_SIGNOFF) and one
# with the flow's (the level's own SPEF), and a path counts at the worse.
# While any endpoint is under DOWNSTEP_MARGIN ps in either scene, the
# slowest cell of the top on its worst path that has a faster twin steps
# down. Clock tree cells, clock gates, tie cells and the tiles are left
# alone. The swaps are written to DOWNSTEP_OUT and the database is saved
# in place; a run that cannot bring every endpoint to the margin fails.

source flow/lib/common.tcl

set margin $::env(DOWNSTEP_MARGIN)
set db_file $build_dir/final/$design.odb

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef build/mpic_tile/views/mpic_tile.lef
define_corners signoff flow
foreach scene {signoff flow} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty -corner $scene build/mpic_tile/views/mpic_tile_SS.lib
}
read_db $db_file
set_layer_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner signoff $::env(DOWNSTEP_SPEF_SIGNOFF)
read_spef -corner flow $build_dir/final/$design.spef

proc worst_endpoint {} {
  set worst ""
  foreach scene {signoff flow} {
    set paths [find_timing_paths -path_delay max -scene $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc faster_twin {name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} { return ${base}_ASAP7_75t_L }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} { return ${base}_ASAP7_75t_SL }
  return ""
}

set db [ord::get_db]
set swaps {}
set tried [dict create]
while {1} {
  set path [worst_endpoint]
  set slack [get_property $path slack]
  if {$slack >= $margin} break
  # the slowest top cell on the path that can step down
  set best ""
  set best_delay -1
  set previous_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne "" && [get_property $pin direction] eq "output"} {
      set inst [get_property $pin instance]
      set db_inst [sta::sta_to_db_inst $inst]
      set master [[$db_inst getMaster] getName]
      set delay [expr {$arrival - $previous_arrival}]
      set clock_net 0
      foreach iterm [$db_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_net 1 }
      }
      if {![[$db_inst getMaster] isBlock] && ![string match ICG* $master] && ![string match TIE* $master] && !$clock_net
          && [faster_twin $master] ne "" && ![dict exists $tried [$db_inst getName]] && $delay > $best_delay} {
        set best $db_inst
        set best_delay $delay
      }
    }
    set previous_arrival $arrival
  }
  if {$best eq ""} {
    error [format "endpoint %s at %.2f ps: no top cell on its path can step down" \
      [get_full_name [get_property $path endpoint]] $slack]
  }
  set old [[$best getMaster] getName]
  set new [faster_twin $old]
  $best swapMaster [$db findMaster $new]
  dict set tried [$best getName] 1
  lappend swaps [list [$best getName] $old $new [get_full_name [get_property $path endpoint]] $slack]
  puts [format "step down %s: %s -> %s (endpoint %s at %.2f ps)" [$best getName] $old $new \
    [get_full_name [get_property $path endpoint]] $slack]
}

set out [open $::env(DOWNSTEP_OUT) w]
puts $out "# instance\tcell before\tcell after\tendpoint\tits slack before (ps): top cells stepped down a threshold"
foreach swap $swaps { puts $out [join $swap \t] }
close $out
foreach scene {signoff flow} {
  puts [format "after %d steps, %s extraction: setup %.2f ps at SS" [llength $swaps] $scene [worst_slack -max -scene $scene]]
}
if {[llength $swaps]} {
  write_db  $build_dir/final/$design.odb
  write_def $build_dir/final/$design.def
  write_verilog $build_dir/final/$design.v
}
puts "top cells stepped down: [llength $swaps]"
