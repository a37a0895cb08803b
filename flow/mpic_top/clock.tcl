# ===========================================================================
# clock.tcl              mpic_top clock trees and tile clock pins
# ===========================================================================

# clk enters below the centre column and reaches the sixteen tile clock pins
# in the row channel and the top's own registers in the strips and channels.
# apb_clk gets its own tree in the centre column.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew
