..
   ===========================================================================
   review_findings.rst    routed figures of review findings R9 to R12
   ===========================================================================

###########################################
Review findings R9 to R12: routed figures
###########################################

The four findings of the design review that need a layout run are covered
below by the routed levels of runs 21 (tile) and 22 (top) of
``table.rst``, built from commit 1ed0fdd. All figures are on extracted
parasitics. The tile figures come from ``make report-port-slack``, the
flat figures from ``make check-flat-timing`` on the final netlists and
SPEF of both levels, and the global route figures from the top's global
routing log.

1 R9: stall and load enable on early gate clocks
================================================

The stall and the load enables end on clock gate enables, whose clock
comes ahead of their registers. The tile's own timing, with its port
budgets of 42% (stall) and 32% (load enable) of the usable period, gives
the worst slack below (ps).

==========  ==========  =========  ==========  =========
inputs      setup SS    hold SS    setup FF    hold FF
==========  ==========  =========  ==========  =========
stall       +13.8       +96.1      +173.9      +52.6
load_en     +62.0       +64.7      +162.2      +31.5
load_data   -1.7        +11.6      +57.1       +1.1
bc_*        +3.7        +10.1      +53.5       +3.5
==========  ==========  =========  ==========  =========

Both gate-enable paths meet their budgets. The data inputs of the load
bus and the broadcast, which end on registers with a 15% share, are the
tile's one open item (``signoff/pending``). Timed flat, across the
hierarchy, every group meets with margin (worst slack through the tile
pins, ps):

==========  ==========  =========  ==========  =========
tile pins   setup SS    hold SS    setup FF    hold FF
==========  ==========  =========  ==========  =========
stall       +120.5      +240.3     +401.2      +119.3
load_en     +218.8      +239.0     +435.5      +104.6
load_data   +106.5      +80.3      +370.3      +38.0
bc_*        +133.4      +119.5     +484.4      +55.6
res_*       +127.8      +129.5     +403.9      +68.6
==========  ==========  =========  ==========  =========

2 R10: the row channel
======================

The top's global route ends with no gcell edge short of its tracks. 116
edges, all along the row channel and the M6 and M7 bands beside it, use
123 tracks of the share that the router keeps back for pin access. The
tightest area, (206.3, 134.5) to (208.6, 136.8) um, is at 109% of what the
router counts as routable there, and 0.1% of the die is above 100%.
Detailed routing ended with no violation. The congestion map is
``mpic_top_congestion.png``. Wire is 34% on M6 and 12% on M7.

3 R11: tile size after scan
===========================

The tile is sized from its scan-inserted netlist at 58%. Its utilisation
at each stage of run 21 is listed below.

=================================  ===========
stage                              utilisation
=================================  ===========
synthesised netlist, no scan       54.2%
after the scan flop swap           58.0%
detailed placement                 61.2%
clock tree and repair              63.6%
routed and repaired (final)        63.8%
=================================  ===========

``make check-utilisation`` holds the final tile within 55% to 70%, and
the CI floorplan check holds the scan-swapped tile to its target.

4 R12: insertion delay and skew
===============================

Timed flat with both levels' routed netlists and parasitics, the clock
figures are listed below (ps).

===================================  ==========  ==========  ==========
quantity                             SS          FF          limit
===================================  ==========  ==========  ==========
``clk`` insertion, latest register   419.2       256.9       595
``clk`` insertion, earliest          320.7       199.9
``clk`` skew over all registers      41.8        26.6        100
``apb_clk`` skew                     9.1         7.7
===================================  ==========  ==========  ==========

The top's own report of the routed tree gives, at SS, a mean of 183.2 ps
from the ``clk`` pin to the sixteen tile clock pins (spread 7.9 ps,
budget 280 ps and 40 ps), 185.9 ps from a tile pin to the tile's registers
(spread 13.7 ps, budget 280 ps and 40 ps), and the top's registers 4.5 ps
ahead of the tiles' mean (budget 20 ps).
