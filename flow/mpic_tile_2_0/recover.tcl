# ===========================================================================
# recover.tcl            release 2.0 tile: release 1.2's swap stage settings
# ===========================================================================
# The exclusions of releases 1.2 and 1.3: no synchroniser, the output
# drivers and the buffer trees of scan_en and test_mode keep their cells

source flow/mpic_tile_1_3/recover.tcl
