# ===========================================================================
# mpic_top_1_3.toml       sign-off of the top with release 1.3's tile
# ===========================================================================

include = ["signoff/mpic_top_1_3.common.toml"]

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

# Release 1.2's 3,526 resized top cells, and the 3 top cells that release
# 1.3 steps back down a threshold on paths into the new tile (release 1.3
# record, section 6; build/mpic_top_1_3/final/downsteps.tsv)
[[goal]]
figure = "cells_resized"
max    = 3529

# 60% of release 1.1's leakage at SS, 100 C (0.3682 mW, mpic_top_eco_ss)
[[goal]]
figure = "leakage_power_mw"
max    = 0.2209
