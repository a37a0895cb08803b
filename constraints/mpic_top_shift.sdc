# ===========================================================================
# mpic_top_shift.sdc     MPIC top level, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Shift clocks
# ---------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk apb_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan enable high, so every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode high, so the synchronised resets are held inactive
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {pix_valid pix_data* prior_valid prior_data* res_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_strb* apb_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n test_mode scan_en scan_in*}]
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------------------
# Tester budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_clk]

# chain 67 holds the APB flops
set core_inputs  {pix_valid pix_data* prior_valid prior_data* res_ready rst_n test_mode scan_en}
set core_outputs {pix_ready prior_ready res_valid res_data*}
for {set chain 0} {$chain < 67} {incr chain} {
  lappend core_inputs  "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs  [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set apb_inputs   [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_strb* apb_rst_n scan_in[67]}]
set apb_outputs  [get_ports {apb_rdata* apb_ready apb_slverr scan_out[67]}]

set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
set_input_delay  {*}$apb  -max 4000 $apb_inputs
set_input_delay  {*}$apb  -min 0    $apb_inputs
set_output_delay {*}$apb  -max 4000 $apb_outputs
set_output_delay {*}$apb  -min 0    $apb_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets still reach the synchronisers' clear pins in shift, where
# they assert asynchronously and are released through two stages. Each
# keeps a bound of one shift period and no removal check, as in the
# functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
# The tester drives the two clock pins apart, so the functional crossings
# keep a bound of one shift period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
