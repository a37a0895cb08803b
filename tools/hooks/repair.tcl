# ===========================================================================
# repair.tcl             repair settings of the router at the top
# ===========================================================================

# The router's repair also sharpens the edges of nets that run over the
# tiles, against crosstalk that no limit of this project asks for. On the
# top's global routes that took 10,520 buffers and cost 330 ps, so those
# cures are off at the top.
if {$::design eq "mpic_top"} {
  set_signoff_parts -noise_cures 0
}

