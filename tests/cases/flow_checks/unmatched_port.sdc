# ===========================================================================
# unmatched_port.sdc     a budget on a port the tile does not have
# ===========================================================================

create_clock -name clk -period 889 [get_ports clk]
set_input_delay 733 -clock clk [get_ports load_datum*]
