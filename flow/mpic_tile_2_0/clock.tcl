# ===========================================================================
# clock.tcl              release 2.0 tile: release 1.0's clock tree
# ===========================================================================
# The tree builder from the clk pin with release 1.0's LVT buffers and skew
# bound; release 1.3's copy of release 1.1's tree does not apply

source flow/mpic_tile_1_1/clock.tcl
