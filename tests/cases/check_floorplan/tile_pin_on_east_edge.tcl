# ===========================================================================
# tile_pin_on_east_edge.tcl  a result pin moved off the north edge
# ===========================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

place_pin -pin_name {res_data[0]} -layer M4 \
  -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / 2.0 / $dbu}]] -force_to_die_boundary
