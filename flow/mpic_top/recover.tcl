# ===========================================================================
# recover.tcl            mpic_top leakage recovery settings
# ===========================================================================

# The flops of the four configuration synchronisers and the two reset
# synchronisers keep their cells, and so their settling time
set synchroniser_flops      {u_cfg_cdc.u_sync_* u_rst_core.stage* u_rst_apb.stage*}
set synchroniser_flop_count 12

# The top's outputs are loaded as the specification's limits say, so their
# drivers are judged like any other cell
set keep_output_port_drivers 0
