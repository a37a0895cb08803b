# ===========================================================================
# mpic_tile_shift.sdc    solver tile, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Shift clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan enable high, so every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode high, so the tile's reset is held inactive
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------------------
# Tester budgets
# ---------------------------------------------------------------------------
# The outside minimum delays of the functional mode hold here too, since the
# top's side of these paths is the same wiring whatever the mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set padded_inputs [get_ports {load_data* bc_* rst_n}]
set data_inputs   [get_ports {load_en stall test_mode scan_en}]

set_input_delay  {*}$core -max 4000 $padded_inputs
set_input_delay  {*}$core -min 15   $padded_inputs
set_input_delay  {*}$core -max 4000 $data_inputs
set_input_delay  {*}$core -min 0    $data_inputs
set_input_delay  {*}$core -max 4000 [get_ports scan_in*]
set_input_delay  {*}$core -min -15  [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports res_*]
set_output_delay {*}$core -min 15   [get_ports res_*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0    [get_ports scan_out*]
