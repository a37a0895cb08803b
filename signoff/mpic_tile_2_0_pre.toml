# ===========================================================================
# mpic_tile_2_0_pre.toml  release 2.0's routed tile before the swap stage
# ===========================================================================
# Only its parasitics are run, as the sign-off extracts them, for the swap
# stage (eco/release_2_0.mk):
#   signoff run signoff/mpic_tile_2_0_pre.toml --only parasitics --out build/signoff/mpic_tile_2_0_pre_rc

include  = ["signoff/mpic_tile_2_0.limits.toml", "signoff/mpic_tile.budgets.toml"]
design   = "designs/mpic_tile_2_0.json"
patience = 3

[files]
synth = "build/mpic_tile_2_0/synth/mpic_tile.v"
def   = "build/mpic_tile_2_0/final/mpic_tile.def"
gds   = "build/mpic_tile_2_0/final/mpic_tile.gds"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
