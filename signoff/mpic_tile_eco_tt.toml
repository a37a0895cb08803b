# ===========================================================================
# mpic_tile_eco_tt.toml     release 1.1's tile at the TT corner, power only
# ===========================================================================
# Release 1.1's own configuration with the power measured at TT, for the
# leakage and power figures of the release 1.2 record:
#   signoff run signoff/mpic_tile_eco_tt.toml --only power --out build/signoff/mpic_tile_eco_tt

include = ["signoff/mpic_tile_eco.toml"]

[power]
corner = "TT"
