# ===========================================================================
# mpic_tile_lp.common.toml  release 1.2 tile: files, layout and checks
# ===========================================================================

# Included by mpic_tile_lp.toml, which measures power at SS and holds
# the goals, and by mpic_tile_lp_tt.toml, which measures power at TT.

include  = ["signoff/mpic_tile.limits.toml", "signoff/mpic_tile.budgets.toml"]
design   = "designs/mpic_tile_eco.json"
patience = 3

# The RTL is release 1.1's, so its synthesized netlist is the reference
[files]
synth = "build/mpic_tile_eco/synth/mpic_tile.v"
def   = "build/mpic_tile_lp/final/mpic_tile.def"
gds   = "build/mpic_tile_lp/final/mpic_tile.gds"

# ---- scan -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ---- release 1.1 layout ---------------------------------------------------
# Threshold swaps keep each cell's footprint, so the logic, placement, pins,
# pin order, outline, clock tree and every metal and via layer are release
# 1.1's
[frozen]
start  = "build/mpic_tile_eco/final/mpic_tile.def"
keep   = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.2 changes only the threshold flavour of logic cells"
