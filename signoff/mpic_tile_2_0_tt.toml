# ===========================================================================
# mpic_tile_2_0_tt.toml  release 2.0's tile at the TT corner, power only
# ===========================================================================
# The recording configuration with the power measured at TT, for the
# record's total power at TT against release 1.3's:
#   signoff run signoff/mpic_tile_2_0_tt.toml --only power --out build/signoff/mpic_tile_2_0_tt

include  = ["signoff/mpic_tile_2_0.limits.toml", "signoff/mpic_tile.budgets.toml"]
design   = "designs/mpic_tile_2_0.json"
patience = 3

# The RTL is release 1.1's with six MAC lanes (build/r20/src)
[files]
synth = "build/mpic_tile_2_0/synth/mpic_tile.v"
def   = "build/mpic_tile_2_0_lp/final/mpic_tile.def"
gds   = "build/mpic_tile_2_0_lp/final/mpic_tile.gds"

[power]
corner = "TT"


# ---- scan -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
