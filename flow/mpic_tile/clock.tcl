# ===========================================================================
# clock.tcl              mpic_tile clock tree from its north pin
# ===========================================================================

# The tree starts at the clk pin in the middle of the north edge. Every
# register sits behind one of the clock gates, which the tree builder sizes
# and balances against the few free registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew

