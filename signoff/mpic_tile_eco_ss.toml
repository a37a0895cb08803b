# ===========================================================================
# mpic_tile_eco_ss.toml     release 1.1's tile at the SS corner, power only
# ===========================================================================
# Release 1.1's own configuration with the power measured at SS, for the
# leakage and power figures of the release 1.2 record:
#   signoff run signoff/mpic_tile_eco_ss.toml --only power --out build/signoff/mpic_tile_eco_ss

include = ["signoff/mpic_tile_eco.toml"]

[power]
corner = "SS"
