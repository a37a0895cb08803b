# ===========================================================================
# mpic_tile_2_0.toml      sign-off of release 2.0's six-lane tile
# ===========================================================================

include  = ["signoff/mpic_tile_2_0.limits.toml", "signoff/mpic_tile.budgets.toml"]
design   = "designs/mpic_tile_2_0.json"
patience = 3

# The RTL is release 1.1's with six MAC lanes (build/r20/src)
[files]
synth = "build/mpic_tile_2_0/synth/mpic_tile.v"
def   = "build/mpic_tile_2_0_lp/final/mpic_tile.def"
gds   = "build/mpic_tile_2_0_lp/final/mpic_tile.gds"

# Standby leakage is highest at SS, 100 C, so the power is measured there
[power]
corner = "SS"

# The standby budget of releases 1.2 and 1.3: 60% of release 1.1's tile
# leakage at SS, 100 C (0.3352 mW, mpic_tile_eco_ss)
[[goal]]
figure = "leakage_power_mw"
max    = 0.2011

# ---- scan -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
