# ===========================================================================
# recover.tcl            mpic_tile leakage recovery settings
# ===========================================================================

# The tile has no synchroniser
set synchroniser_flops      {}
set synchroniser_flop_count 0

# The cells that drive the tile's outputs keep their cells. The tile's
# budgets load each output with 4 fF, but at the top the result wires carry
# up to about 16 fF, and a result driver swapped to a higher threshold
# gave a 336 ps edge at the top against the 320 ps limit.
set keep_output_port_drivers 1
