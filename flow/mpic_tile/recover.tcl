# ===========================================================================
# recover.tcl            mpic_tile leakage recovery settings
# ===========================================================================

# The tile has no synchroniser
set synchroniser_flops      {}
set synchroniser_flop_count 0
