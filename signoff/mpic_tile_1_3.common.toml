# ===========================================================================
# mpic_tile_1_3.common.toml  release 1.3 tile: files, layout and checks
# ===========================================================================

# Included by mpic_tile_1_3.toml, which measures power at SS and holds the
# goal, and by mpic_tile_1_3_tt.toml, which measures power at TT.

include  = ["signoff/mpic_tile.limits.toml", "signoff/mpic_tile.budgets.toml"]
design   = "designs/mpic_tile_eco.json"
patience = 3

# The RTL is release 1.1's, synthesized again for release 1.3
[files]
synth = "build/mpic_tile_1_3/synth/mpic_tile.v"
def   = "build/mpic_tile_1_3_lp/final/mpic_tile.def"
gds   = "build/mpic_tile_1_3_lp/final/mpic_tile.gds"

# ---- scan -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ---- release 1.1 outline and pins -----------------------------------------
# The tile is placed and routed again, so that only its outline, its pins
# and their order are release 1.1's
[frozen]
start  = "build/mpic_tile_eco/final/mpic_tile.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.3 places and routes the tile again inside release 1.1's outline and pins"
