# ===========================================================================
# mpic_tile_1_3.toml      sign-off of the tile implemented again for leakage
# ===========================================================================

include = ["signoff/mpic_tile_1_3.common.toml"]

# Standby leakage is highest at SS, 100 C, so the power is measured there
[power]
corner = "SS"

# 60% of release 1.1's leakage at SS, 100 C (0.3352 mW, mpic_tile_eco_ss)
[[goal]]
figure = "leakage_power_mw"
max    = 0.2011
