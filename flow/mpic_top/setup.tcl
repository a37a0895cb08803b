# ===========================================================================
# setup.tcl              mpic_top flow settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25
set core_margin  1.08

# Tiles: column floor(k/2) and row k mod 2, south row R0, north row MX.
# Origins snap to 0.432 um in x, where sites (0.054) and M5 tracks (0.048)
# meet, and to two rows in y.
set tile_master     mpic_tile
set tile_columns    8
set column_channel  8.0
set row_channel     10.0
set tile_halo       0.54
set tile_x_grid     0.432
set tile_y_grid     0.54

# Bands above and below the tile rows, for the clock trunk, resets and pins
set south_band 5.4
set north_band 5.4

# Strips take the cells of their units at this utilisation
set strip_utilisation 0.50
set strip_least_width 10.8

# Cells fenced into each strip, by instance name. The collector's selection
# register and AND-OR stages stay free to follow the tile pins along the
# rows; only its output register is fenced beside the result pins.
set unit_regions {
  west   {u_pix_loader.* u_prior_fifo.* u_prior_interp.*}
  centre {u_sequencer.* u_apb_regs.* u_cfg_cdc.* u_rst_core.* u_rst_apb.*}
  east   {u_collector.u_res_data.* u_collector.u_res_valid.* u_stall_ctrl.*}
}

# The loader's per-tile load enables and its active configuration are read
# far from the west strip (by the tiles and the sequencer), so they are left
# to the placer.
set free_cells {u_pix_loader.u_load_en.* u_pix_loader.u_active.*}

# Pin edges
set pin_layers {M4 M5}
set pin_sides {
  west  {pix_valid pix_data* pix_ready prior_valid prior_data* prior_ready}
  east  {res_valid res_data* res_ready}
  north {apb_*}
  south {clk rst_n test_mode scan_en scan_in* scan_out*}
}
# APB pins above the centre column, clk and rst_n below it
set centre_pins {apb_* clk rst_n}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# chains 64 to 67 of the top's own flops: three on clk, one on apb_clk
set scan_chains      {clk 3 apb_clk 1}
set scan_first_chain 64
set scan_pin_edge    south
set sync_first_stage *stage1*

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# layer width spacing pitch offset, in um. M8 and M9 form the mesh over the
# die; M6 and M7 join it to the tiles' M5 straps and to the top's own.
set power_straps {
  {M5 0.12  0.072 5.4  0.3}
  {M6 0.288 0.096 10.8 1.5}
  {M7 0.544 0.096 10.8 1.5}
  {M8 1.6   1.0   25.0 5.0}
  {M9 1.6   1.0   25.0 5.0}
}
# V6 and V8 arrays need a wider cut pitch than the grid generator's default
set power_connections {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 {0.34 0.08}}
  {M7 M8}
  {M8 M9 0.114}
}
set power_pin_layer M9
set macro_power_cells mpic_tile
set macro_power_connections {
  {M5 M6}
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Repairs take no SLVT cell, so that synthesis's SLVT share of under 32% is
# not raised by layout, nor the small cells that crowd the pins of M1.
set dont_use_cells {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
set signal_layers M2-M7
set clock_layers  M4-M7

# The tiles block M1 to M5 over their whole area, so every top-level net
# that crosses a tile runs on M6 and M7. Estimates take those two layers,
# which the long nets that set the top's timing will use.
set signal_wire_layers {M6 M7}
set place_density 0.60

# ---------------------------------------------------------------------------
# Clock trees and repair
# ---------------------------------------------------------------------------
# LVT clock buffers only. The tree builder delays the top's own registers
# by the tiles' clock tree latency, which it reads from the tile's views.
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root       BUFx12f_ASAP7_75t_L
set clock_max_skew   15
set clock_dont_use   [concat $dont_use_cells {*_ASAP7_75t_R}]

# Repairs after the tree may take SLVT at the top, whose cells are almost
# all RVT and LVT, for the die-wide paths that routing leaves short
set repair_dont_use  [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]
set eco_dont_use     $repair_dont_use

# The loader's pix_ready register takes res_ready from the east pins across
# the die within the cycle, and that path's slack has moved by tens of ps
# from one build's repair to the next. An LVT and an SLVT buffer delay its
# clock, which its output to pix_ready and the paths that it launches can
# spare. They put it 39.4 ps after the mean register arrival at SS (run
# 40), within the 5% of the period that sign-off allows a port register.
set late_clock_pins    {u_pix_loader.u_pix_ready.g_group[0].bank$_DFF_P_/CLK}
set late_clock_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set clock_wire_layers {M5}
set setup_margin     5
set hold_margin      0
set eco_setup_margin 5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set route_adjustments {
  M2    0.3
  M3-M7 0.2
}

# Rows of every threshold need fillers of their own implant
set filler_cells {
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
