# ===========================================================================
# recover.tcl            release 1.3 tile: release 1.2's swap stage settings
# ===========================================================================

# The swap stage keeps the same exclusions as in release 1.2, the output
# drivers among them
source flow/mpic_tile_1_1/recover.tcl
