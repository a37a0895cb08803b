# ===========================================================================
# floorplan.tcl          release 2.0 tile: release 1.0's floorplan script
# ===========================================================================
# The same script as release 1.0's, with the core derived (setup.tcl)

source flow/mpic_tile_1_1/floorplan.tcl
