# ===========================================================================
# mpic_top.toml          sign-off of the MPIC top level
# ===========================================================================

include = "signoff/mpic_top.limits.toml"
design  = "designs/mpic_top.json"
patience = 4

[files]
synth = "build/mpic_top/synth/mpic_top.v"
def   = "build/mpic_top/final/mpic_top.def"
gds   = "build/mpic_top/final/mpic_top.gds"

# ---- modes ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mpic_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mpic_top_shift.sdc"]

# ---- hardened tile --------------------------------------------------------
[[macro]]
name = "mpic_tile"
lef  = "build/mpic_tile/views/mpic_tile.lef"
gds  = "build/mpic_tile/final/mpic_tile.gds"
lib  = { slow = "build/mpic_tile/views/mpic_tile_SS.lib", typical = "build/mpic_tile/views/mpic_tile_TT.lib", fast = "build/mpic_tile/views/mpic_tile_FF.lib" }

# ---- scan ports in the functional mode -----------------------------------
# The scan ports keep budgets in the functional mode, where scan_en holds
# them off the registers: those of the core's pixel ports. Chain 67 is
# clocked by apb_clk, and its 2.5 ns APB delays give the outside more than
# these least budgets ask.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.355]

# ---- scan -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
