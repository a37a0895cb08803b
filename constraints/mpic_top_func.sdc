# ===========================================================================
# mpic_top_func.sdc      MPIC top level, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk     -period 889  [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk apb_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan enable low, so flops take D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# Test mode low, so the reset synchronisers drive the resets
set_case_analysis 0 [get_ports test_mode]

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
# Timing views are written without drivers, since the model would count the
# driving cell into every arc
if {![info exists ::env(MPIC_VIEW_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {pix_valid pix_data* prior_valid prior_data* res_ready}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_strb* apb_rst_n}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n test_mode scan_en scan_in*}]
}
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------------------
# Core interfaces
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# pixel and prior streams, from the demodulator
set_input_delay  {*}$core -max 400 [get_ports {pix_valid pix_data* prior_valid prior_data*}]
set_input_delay  {*}$core -min 0   [get_ports {pix_valid pix_data* prior_valid prior_data*}]
set_output_delay {*}$core -max 355 [get_ports {pix_ready prior_ready}]
set_output_delay {*}$core -min 0   [get_ports {pix_ready prior_ready}]

# results, to the depth filter
set_input_delay  {*}$core -max 445 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]
set_output_delay {*}$core -max 355 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0   [get_ports {res_valid res_data*}]

# Scan ports carry no data here and take the budgets of the other core
# ports. Chain 67 holds the APB flops and is timed with the APB ports.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 67} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core -max 355 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0   [get_ports $core_scan_out]

# ---------------------------------------------------------------------------
# APB interface
# ---------------------------------------------------------------------------
set apb [at_mean_arrival apb_clk]

set_input_delay  {*}$apb -max 2500 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_strb* scan_in[67]}]
set_input_delay  {*}$apb -min 0    [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_strb* scan_in[67]}]
set_output_delay {*}$apb -max 2500 [get_ports {apb_rdata* apb_ready apb_slverr scan_out[67]}]
set_output_delay {*}$apb -min 0    [get_ports {apb_rdata* apb_ready apb_slverr scan_out[67]}]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both resets assert asynchronously at the synchronisers' clear pins. The
# port delays only anchor the paths. Each gets a bound of one period of its
# own clock and no hold check, since its assertion has no relation to the
# clock and its release is retimed by the synchroniser.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The APB reset alike, bounded by one apb_clk period, without hold check
set_input_delay {*}$apb -max 2500 [get_ports apb_rst_n]
set_input_delay {*}$apb -min 0    [get_ports apb_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# test mode is held above; scan enable needs a delay for check_setup alone
set_input_delay {*}$core -max 400 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0   [get_ports {test_mode scan_en}]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------
# The configuration and status handshakes hold their data stable while the
# request or acknowledge passes two synchroniser stages. A bound of one core
# period keeps every bit of a word within one core cycle of the others; hold
# has no meaning between unrelated edges.
set_max_delay 889 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
