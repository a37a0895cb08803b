# ===========================================================================
# mpic_tile.toml         sign-off of the hardened solver tile
# ===========================================================================

include = "signoff/mpic_tile.limits.toml"
design  = "designs/mpic_tile.json"
patience = 3

[files]
synth = "build/mpic_tile/synth/mpic_tile.v"
def   = "build/mpic_tile/final/mpic_tile.def"
gds   = "build/mpic_tile/final/mpic_tile.gds"

# ---- modes ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mpic_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mpic_tile_shift.sdc"]

# ---- partition budgets ----------------------------------------------------
# Shares of (period - setup uncertainty) = 0.862 ns left inside the tile:
# load data and broadcast 15%, load enable 32%, stall 42%, result 15%.
# The first entry that matches a port binds, so the wider shares come first.
[[timing.port]]
name     = "load_en"
modes    = ["func"]
input_ns = [0.0, 0.586]

[[timing.port]]
name     = "stall"
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.732]
output_ns = [0.0, 0.732]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ---- scan -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
