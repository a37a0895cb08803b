# ===========================================================================
# missing_output_delay.sdc  tile inputs budgeted, outputs left open
# ===========================================================================

create_clock -name clk -period 889 [get_ports clk]
set_input_delay 733 -clock clk [get_ports {load_* bc_* stall rst_n test_mode scan_en scan_in*}]
