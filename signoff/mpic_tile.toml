# ===========================================================================
# mpic_tile.toml         sign-off of the hardened solver tile
# ===========================================================================

include  = ["signoff/mpic_tile.limits.toml", "signoff/mpic_tile.budgets.toml"]
design   = "designs/mpic_tile.json"
patience = 3

[files]
synth = "build/mpic_tile/synth/mpic_tile.v"
def   = "build/mpic_tile/final/mpic_tile.def"
gds   = "build/mpic_tile/final/mpic_tile.gds"

# ---- scan -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
