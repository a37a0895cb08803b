# ===========================================================================
# mpic_tile.budgets.toml modes and port budgets of the solver tile
# ===========================================================================

# ---- modes ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mpic_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mpic_tile_shift.sdc"]

# ---- partition budgets ----------------------------------------------------
# Shares of (period - setup uncertainty) = 0.862 ns left inside the tile:
# load data, broadcast and result 20%, load enable 32%, stall 42%, reset
# and scan inputs 30%, the other test ports 15%. The top delivers at least
# 15 ps outside the tile on the load data, broadcast, result and reset
# paths, and the scan inputs may arrive 15 ps before the mean clock
# (floorplan description, port budgets).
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
name     = "load_data*"
modes    = ["func"]
input_ns = [0.015, 0.690]

[[timing.port]]
name     = "bc_*"
modes    = ["func"]
input_ns = [0.015, 0.690]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [0.015, 0.690]

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.015, 0.604]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.604]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.732]
output_ns = [0.0, 0.732]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name     = "load_data*"
modes    = ["shift"]
input_ns = [0.015, 4.0]

[[timing.port]]
name     = "bc_*"
modes    = ["shift"]
input_ns = [0.015, 4.0]

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.015, 4.0]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
output_ns = [0.015, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
