# ===========================================================================
# eco_port_trade.tcl     faster thresholds on port paths, paid by hold slack
# ===========================================================================
# An input's budget counts from the mean register arrival, with the clock
# derates on both clock paths, so on a tile's port paths setup at SS and
# hold at FF both hang on the delay of a few buffers. Where a path from an
# input port misses its hold floor at FF, the cells on it are first swapped,
# one at a time from the port on, to the next slower threshold of the same
# size (SLVT to LVT, LVT to RVT), each swap standing only if setup at SS
# through the cell stays at or above the target. Where such a path misses
# its setup target at SS, the cells on it are then swapped to the next
# faster threshold (RVT to LVT, LVT to SLVT), the capture register last,
# each swap standing only if the worst hold at FF through the cell stays at
# or above the floor. A swap keeps the cell's footprint and pins, so the
# routing stands as it is.

proc threshold_variant {master steps} {
  foreach {from to} $steps {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[llength [get_lib_cells -quiet */$name]]} { return $name }
      return ""
    }
  }
  return ""
}
proc faster_variant {master} {
  return [threshold_variant $master {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
}
proc slower_variant {master} {
  return [threshold_variant $master {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
}

# The cells that drive along a path, from its start, and the capture cell
proc path_cells {end} {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    lappend cells [get_cells -of_objects $pin]
  }
  lappend cells [get_cells -of_objects [get_property $end endpoint]]
  return $cells
}

proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return 1e30 }
  return [get_property [lindex $paths 0] slack]
}

proc trade_port_paths {setup_target hold_floor} {
  # Hold first: slower cells where setup can pay
  set ends [find_timing_paths -from [all_inputs] -path_delay min -scene FF -slack_max $hold_floor \
              -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set slowed 0
  set hold_short 0
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set cells [lrange [path_cells $end] 0 end-1]
    set hold [worst_path_slack -to $endpoint -path_delay min -scene FF]
    foreach cell $cells {
      if {$hold >= $hold_floor} break
      set master [get_property $cell ref_name]
      set slower [slower_variant $master]
      if {$slower eq ""} continue
      replace_cell $cell $slower
      set setup [worst_path_slack -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay max -scene SS]
      if {$setup < $setup_target} {
        replace_cell $cell $master
        continue
      }
      incr slowed
      set hold [worst_path_slack -to $endpoint -path_delay min -scene FF]
    }
    if {$hold < $hold_floor} { incr hold_short }
  }
  puts [format "port paths: %d under %.1f ps of hold at FF, %d cells swapped slower, %d still under" \
          [llength $ends] $hold_floor $slowed $hold_short]

  # Then setup: faster cells where hold can pay
  set ends [find_timing_paths -from [all_inputs] -path_delay max -scene SS -slack_max $setup_target \
              -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set swaps 0
  set short 0
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set cells [path_cells $end]
    set setup [worst_path_slack -to $endpoint -path_delay max -scene SS]
    foreach cell $cells {
      if {$setup >= $setup_target} break
      set master [get_property $cell ref_name]
      set faster [faster_variant $master]
      if {$faster eq ""} continue
      replace_cell $cell $faster
      if {$cell eq [lindex $cells end]} {
        set hold [worst_path_slack -to $endpoint -path_delay min -scene FF]
      } else {
        set hold [worst_path_slack -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay min -scene FF]
      }
      if {$hold < $hold_floor} {
        replace_cell $cell $master
        continue
      }
      incr swaps
      set setup [worst_path_slack -to $endpoint -path_delay max -scene SS]
    }
    if {$setup < $setup_target} { incr short }
  }
  puts [format "port paths: %d under %.1f ps at SS, %d cells swapped faster, %d still under" \
          [llength $ends] $setup_target $swaps $short]
}
