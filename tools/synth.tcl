# ===========================================================================
# synth.tcl              synthesis of one MPIC level
# ===========================================================================

# macro_lib is the tile's slow timing view for the top, "-" for the tile
lassign $argv design out_dir sdc macro_lib
set rtl_files [lrange $argv 4 end]
set platform  $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Slow corner, all three thresholds. The first file sets the units (ps, fF).
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {$macro_lib ne "-"} {
  read_liberty $macro_lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# ---------------------------------------------------------------------------
# Cell choice
# ---------------------------------------------------------------------------
# Every flop must have a scan twin with the same output: DFFHQN maps onto
# SDFH after the floorplan, so DFFHQx4 and the falling-edge and latch cells
# are barred. The only asynchronous-reset flops are the top's reset
# synchronisers, so the tile bars DFFASRHQN as well.
set barred {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*
  SDF* ICG*
}
if {$design eq "mpic_tile"} {
  lappend barred DFFASRHQN*
}
# SYNTH_DONT_USE bars more cells, for a level that leaves a threshold to
# its layout repairs
if {[info exists ::env(SYNTH_DONT_USE)]} {
  lappend barred {*}$::env(SYNTH_DONT_USE)
}
set_dont_use $barred

# SLVT leaks most: price it up to hold its share of cells under 32%.
# SYNTH_LEAK_PRICE replaces the price, for a level built for leakage.
set leak_price 0.08
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set leak_price $::env(SYNTH_LEAK_PRICE)
}
set_layout_estimate -figures [list leak_price $leak_price]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {$design eq "mpic_top"} {
  read_rtl -top $design -blackbox mpic_tile {*}$rtl_files
} else {
  read_rtl -top $design {*}$rtl_files
}

# Registers pair one to one with the RTL, hold their own polarity and are
# never merged, so that equivalence and scan see every flop of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The top's configuration words reach the tiles through choices whose arms
# agree; their gates must not show x there in four-state simulation
if {$design eq "mpic_top"} {
  set_design_rules -needed_arms
}

link_design
read_sdc -read_dir /opt/signoff $sdc

# Clock gates that an enable holds open would otherwise become wires
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$design.v
write_register_record $out_dir/$design.registers.tsv

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
