# ===========================================================================
# setup.tcl              mpic_tile flow settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set utilisation  0.58
set aspect_ratio [expr {114.0 / 54.0}]
set core_margin  1.08
# Core of the outline fixed at RTL freeze (58.70 x 121.50 um die), in
# sites and rows
set core_sites_rows {1047 442}
set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins on the north edge, west to east, in the order of the top's wires:
# the load bus arrives from the west, the broadcast from the centre column,
# the stall from the east, and the result leaves eastwards.
set pin_layer  M5
set pin_groups {
  {load_data* load_en}
  {rst_n test_mode scan_en scan_in*}
  {bc_*}
  {clk}
  {stall}
  {res_*}
  {scan_out*}
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# four chains on clk, ports scan_in[0..3] and scan_out[0..3] on the north edge
set scan_chains      {clk 4}
set scan_first_chain 0
set scan_pin_edge    north
set sync_first_stage ""

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# layer width spacing pitch offset, in um
set power_straps {
  {M5 0.12 0.072 5.4 0.3}
}
set power_connections {
  {M1 M2}
  {M2 M5}
}
set power_pin_layer M5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Repairs take no SLVT cell, so that synthesis's SLVT share of under 32% is
# not raised by layout, nor the small cells that crowd the pins of M1.
set dont_use_cells {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
set signal_layers M2-M5
set clock_layers  M4-M5
set place_density 0.66

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# Clock buffers and gates are LVT only. The tree builder's limit covers its
# own skew; it keeps about 36 ps back for routing and cells, which fills the
# tile's 40 ps share.
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root       BUFx12f_ASAP7_75t_L
set clock_max_skew   15
set clock_dont_use   [concat $dont_use_cells {*_ASAP7_75t_R}]

# Repairs after the tree take no RVT either: on the port paths a hold cell
# must add delay at FF with as little at SS as it can, and the RVT cells'
# delay grows most from FF to SS
set repair_dont_use  [concat $dont_use_cells {*_ASAP7_75t_R}]

# The repair on the routed tile changes few cells and may take SLVT for them
set eco_dont_use     [lsearch -all -inline -not -exact $repair_dont_use *_ASAP7_75t_SL]
set clock_wire_layers {M5}
set setup_margin     5
# Flat timing reads hold inside a tile a few ps worse than the tile alone,
# and left the tile's worst register path +0.5 ps at SS (runs 21 and 22):
# the tile keeps margins of its own in the routed repair too
set hold_margin      4
set eco_setup_margin 5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Share of each layer's tracks kept from the global router, for the pin
# access on M2 and M3 that the detailed router needs
set route_adjustments {
  M2    0.3
  M3-M5 0.2
}

# Rows of every threshold need fillers of their own implant
set filler_cells {
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
