# ===========================================================================
# mpic_tile_lp.toml       sign-off of the tile after the leakage recovery
# ===========================================================================

include = ["signoff/mpic_tile_lp.common.toml"]

# Standby leakage is highest at SS, 100 C, so the power is measured there
[power]
corner = "SS"

# ---- size of the change ---------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# Twice the estimate written before the first recovery run
[[goal]]
figure = "cells_resized"
max    = 16486

# 60% of release 1.1's leakage at SS, 100 C (0.3352 mW, mpic_tile_eco_ss)
[[goal]]
figure = "leakage_power_mw"
max    = 0.2011
