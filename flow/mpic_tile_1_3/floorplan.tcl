# ===========================================================================
# floorplan.tcl          release 1.3 tile: release 1.1's die, rows, taps and pins
# ===========================================================================

source flow/mpic_tile_1_1/floorplan.tcl
