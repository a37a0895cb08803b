# ===========================================================================
# mpic_top_lp.common.toml  release 1.2 top: files, layout and checks
# ===========================================================================

# Included by mpic_top_lp.toml, which measures power at SS and holds
# the goals, and by mpic_top_lp_tt.toml, which measures power at TT.

include  = ["signoff/mpic_top.limits.toml", "signoff/mpic_top.bumps.toml"]
design   = "designs/mpic_top_eco.json"
patience = 4

# The top's own RTL is unchanged, so its netlist is release 1.0's
[files]
synth = "build/mpic_top/synth/mpic_top.v"
def   = "build/mpic_top_lp/final/mpic_top.def"
gds   = "build/mpic_top_lp/final/mpic_top.gds"

# ---- modes ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mpic_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mpic_top_shift.sdc"]

# ---- hardened tile --------------------------------------------------------
# The check of levels reads the new tile's own run
[[macro]]
name   = "mpic_tile"
lef    = "build/mpic_tile_lp/views/mpic_tile.lef"
gds    = "build/mpic_tile_lp/final/mpic_tile.gds"
lib    = { slow = "build/mpic_tile_lp/views/mpic_tile_SS.lib", typical = "build/mpic_tile_lp/views/mpic_tile_TT.lib", fast = "build/mpic_tile_lp/views/mpic_tile_FF.lib" }
report = "build/signoff/mpic_tile_lp/report.json"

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

# ---- clock domain crossings -----------------------------------------------
# The configuration crosses from apb_clk to clk by a four-phase handshake
# (Interface, configuration apply and copy rules).
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.u_handshake.g_group[*].bank", "u_cfg_cdc.u_transfer.g_group[*].bank"]
reason = "handshake bits: request and busy into clk, acknowledge and need into apb_clk, each through a cell_sync2 synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.u_applied.g_group[*].bank"]
to     = ["u_cfg_cdc.u_pending.g_group[*].bank"]
reason = "the applied set holds while a transfer is open, and the pending copy's clock gate opens only on take, from the synchronised request. An APB reset is the exception. It withdraws the request at its first apb_clk edge and returns the applied set to its reset values at the second, while the core's take falls by the fourth clk edge after the request rises. The set is therefore stable at the take only while clk runs at least twice as fast as apb_clk, which is the limit that the MPIC Interface, section 9, places on asserting apb_rst_n while a transfer is open"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.stage1", "u_rst_core.stage2"]
reason = "core reset, asserted asynchronously and released through the two stages of its rst_sync"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_rst_apb.stage1", "u_rst_apb.stage2"]
reason = "APB reset, asserted asynchronously and released through the two stages of its rst_sync"

# ---- release 1.1 layout ---------------------------------------------------
# Threshold swaps keep each cell's footprint, so the logic, placement, pins,
# pin order, outline, clock tree and every metal and via layer are release
# 1.1's
[frozen]
start  = "build/mpic_top_eco/final/mpic_top.def"
keep   = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.2 changes only the threshold flavour of logic cells"
