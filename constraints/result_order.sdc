# ===========================================================================
# result_order.sdc       synthesis of the tile's result order selects
# ===========================================================================

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------
# The selects sit between the parameter registers and the reset gates of
# the result register, inside one clk cycle of the tile
create_clock -name clk -period 889
set_clock_uncertainty -setup 27 [get_clocks clk]

# ---------------------------------------------------------------------------
# Register paths
# ---------------------------------------------------------------------------
# Parameter register clock-to-output and its inverter ahead, reset gate
# and setup of the result register behind. The output delay holds back
# 150 ps more than these take, so that the selects get about 260 ps and
# keep their slack when placed in the gaps that fillers leave.
set_input_delay  250 -clock clk [all_inputs]
set_output_delay 350 -clock clk [all_outputs]
set_load 2 [all_outputs]
