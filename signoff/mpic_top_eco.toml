# ===========================================================================
# mpic_top_eco.toml      sign-off of the top with the ECO tile
# ===========================================================================

include  = ["signoff/mpic_top.limits.toml", "signoff/mpic_top.bumps.toml"]
design   = "designs/mpic_top_eco.json"
patience = 4

# The top's own RTL is unchanged, so its netlist is release 1.0's
[files]
synth = "build/mpic_top/synth/mpic_top.v"
def   = "build/mpic_top_eco/final/mpic_top.def"
gds   = "build/mpic_top_eco/final/mpic_top.gds"

# ---- modes ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mpic_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mpic_top_shift.sdc"]

# ---- hardened tile --------------------------------------------------------
# The check of levels reads the ECO tile's own run
[[macro]]
name   = "mpic_tile"
lef    = "build/mpic_tile_eco/views/mpic_tile.lef"
gds    = "build/mpic_tile_eco/final/mpic_tile.gds"
lib    = { slow = "build/mpic_tile_eco/views/mpic_tile_SS.lib", typical = "build/mpic_tile_eco/views/mpic_tile_TT.lib", fast = "build/mpic_tile_eco/views/mpic_tile_FF.lib" }
report = "build/signoff/mpic_tile_eco/report.json"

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

# ---- release 1.0 layout ---------------------------------------------------
# The ECO top's DEF is release 1.0's, byte for byte, and the frozen check
# refuses a start that equals the final layout. The table therefore starts
# from release 1.0's routed netlist, and the placement, wiring, pins and
# outline are held by the project's byte comparison of the two layouts
# (make check-eco-top-layout).
[frozen]
start = "build/mpic_top/final/mpic_top.v"
keep  = ["ports", "netlist", "clock_tree"]

# ---- size of the change ---------------------------------------------------
# The top's netlist is release 1.0's
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
