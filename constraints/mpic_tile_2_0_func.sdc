# ===========================================================================
# mpic_tile_2_0_func.sdc release 2.0's tile, functional mode, for its flow
# ===========================================================================
# The budgets of the tile's functional mode, which sign-off reads, with
# each output loaded by its largest extracted load at release 1.3's top
# and the outputs' edge held to 288 ps (loads.sdc; design review, L3),
# until the derivative's own routed top gives its loads. The timing views
# are written from the budgets alone.

source constraints/mpic_tile_func.sdc

if {![info exists ::env(MPIC_VIEW_MODEL)]} {
  source constraints/mpic_tile_2_0/loads.sdc
}
