# ===========================================================================
# mpic_tile_1_3_func.sdc release 1.3's tile, functional mode, for its flow
# ===========================================================================
# The budgets of the tile's functional mode, which sign-off reads, with
# what release 1.3's flow has to keep on top of them so that the top can
# keep release 1.2's layout (plan, section 11; design review, L3, L4, L6):
#
# - ports.sdc: each port's delay from release 1.1's routed tile, counted
#   from the clk pin as its Liberty arcs are, beside the budgets;
# - loads.sdc: each output's largest load at release 1.2's top, and a
#   288 ps limit on the outputs' edge;
# - floor.sdc: each register's setup floor, 15 ps or release 1.1's slack
#   there where that was lower, as a setup uncertainty of its clock pin.
#
# The timing views are written from the budgets alone, as release 1.1's
# were. Synthesis reads no floor, which is a layout figure.

source constraints/mpic_tile_func.sdc

if {![info exists ::env(MPIC_VIEW_MODEL)]} {
  source constraints/mpic_tile_1_3/ports.sdc
  source constraints/mpic_tile_1_3/loads.sdc
  if {[info exists ::build_dir]} {
    source constraints/mpic_tile_1_3/floor.sdc
  }
}
