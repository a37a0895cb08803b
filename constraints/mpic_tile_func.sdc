# ===========================================================================
# mpic_tile_func.sdc     solver tile, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan enable low, so flops take D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# Test mode low, so the registered reset reaches the tile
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
# driving cell into every arc of the tile
if {![info exists ::env(MPIC_VIEW_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------------------
# Partition budgets
# ---------------------------------------------------------------------------
# The tile keeps its share of the usable period (period less setup
# uncertainty) and the top takes the rest, counted from the mean register
# clock arrival. Outside delays are rounded up to the next picosecond. The
# shares and the outside minimum delays are derived from the routed top in
# the floorplan description (port budgets). On the load bus, the broadcast,
# the result and the reset the top delivers at least 15 ps outside the
# tile, which takes part of the hold padding off the tile. The scan inputs
# can arrive up to 15 ps before the mean clock, from the last flop of a
# short chain link.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set usable [expr {889.0 - 27.0}]

# load bus
set_input_delay {*}$core -max [expr {ceil($usable * (1.0 - 0.20))}] [get_ports load_data*]
set_input_delay {*}$core -min 15                                     [get_ports load_data*]
set_input_delay {*}$core -max [expr {ceil($usable * (1.0 - 0.32))}] [get_ports load_en]
set_input_delay {*}$core -min 0                                      [get_ports load_en]

# broadcast
set_input_delay {*}$core -max [expr {ceil($usable * (1.0 - 0.20))}] [get_ports bc_*]
set_input_delay {*}$core -min 15                                     [get_ports bc_*]

# stall
set_input_delay {*}$core -max [expr {ceil($usable * (1.0 - 0.42))}] [get_ports stall]
set_input_delay {*}$core -min 0                                      [get_ports stall]

# result
set_output_delay {*}$core -max [expr {ceil($usable * (1.0 - 0.20))}] [get_ports res_*]
set_output_delay {*}$core -min 15                                     [get_ports res_*]

# reset
set_input_delay {*}$core -max [expr {ceil($usable * (1.0 - 0.30))}] [get_ports rst_n]
set_input_delay {*}$core -min 15                                     [get_ports rst_n]

# test ports
set_input_delay {*}$core -max [expr {ceil($usable * (1.0 - 0.30))}] [get_ports scan_in*]
set_input_delay {*}$core -min -15                                    [get_ports scan_in*]
set_input_delay {*}$core -max [expr {ceil($usable * (1.0 - 0.15))}] [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0                                      [get_ports {test_mode scan_en}]
set_output_delay {*}$core -max [expr {ceil($usable * (1.0 - 0.15))}] [get_ports scan_out*]
set_output_delay {*}$core -min 0                                      [get_ports scan_out*]
