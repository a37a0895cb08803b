# ===========================================================================
# mpic_tile_eco.toml     sign-off of the tile after the result order ECO
# ===========================================================================

include  = ["signoff/mpic_tile.limits.toml", "signoff/mpic_tile.budgets.toml"]
design   = "designs/mpic_tile_eco.json"
patience = 3

[files]
synth = "build/mpic_tile_eco/synth/mpic_tile.v"
def   = "build/mpic_tile_eco/final/mpic_tile.def"
gds   = "build/mpic_tile_eco/final/mpic_tile.gds"

# ---- scan -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ---- release 1.0 layout ---------------------------------------------------
# Filler cells have no signal pin, so the placement item and the cell
# figures below take only logic cells. The fillers that the ECO removes
# near the result register are therefore no change, and an exception
# naming them would match nothing and fail. Placement fails on any logic cell of
# release 1.0 that is moved or removed.
[frozen]
start = "build/mpic_tile/final/mpic_tile.def"
keep  = ["pins", "pin_order", "outline", "clock_tree", "placement"]

# ---- size of the change ---------------------------------------------------
# Twice the estimate of 130 cells for the compare, zero tests and selects
[[goal]]
figure = "cells_added"
max    = 260

# cells_removed counts logic cells only, so zero means that the ECO
# removed fillers and nothing else
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The new cells' nets, the 64 reset gate inputs that move to the selects,
# and neighbours that the router takes up again
[[goal]]
figure = "nets_rerouted"
max    = 400
