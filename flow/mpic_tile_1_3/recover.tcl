# ===========================================================================
# recover.tcl            release 1.3 tile: release 1.2's swap stage settings
# ===========================================================================

# The swap stage keeps the same exclusions as in release 1.2, the output
# drivers among them
source flow/mpic_tile_1_1/recover.tcl

# The buffer trees of scan_en and test_mode keep their cells too: both
# modes hold these ports by case analysis, so no mode times the trees'
# edges, and the sign-off judges them
set keep_port_trees {scan_en test_mode}
