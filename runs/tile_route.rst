..
   ===========================================================================
   tile_route.rst         tile clock tree, routing and port paths
   ===========================================================================

###########################################
Tile routing: port paths after the tree
###########################################

1 Result
========

The tile of run 9 was built from the placement of run 7 through the clock
tree, global and detailed routing, fill and extraction. The router left no
violation and the check of the routed wiring found no open. Every path
inside the tile meets setup and hold at SS and FF on extracted parasitics.
Only paths from input ports to their capture registers miss, as sign-off's
own timing shows:

.. code-block:: text

   fail setup/func/SS: -0.015758 ns, load_data[96] to u_input.u_shadow.g_group[1].bank[96]/D;
        141 of 7090 endpoints miss, by 0.6765 ns in all
   fail hold/func/FF:  -0.000376 ns, bc_damp[12] to u_decode.u_operands.g_group[0].bank[12]/D;
        5 of 7090 endpoints miss
   PASS clocks         10 of 10 items passed

The worst slack of each port group, on the extracted parasitics of the
flow's last stage, is listed below.

==============  ==============  ============  =============
ports           setup SS (ps)   hold FF (ps)  share inside
==============  ==============  ============  =============
``load_data``   -14.8           -1.4          15%
``bc_*``        -15.0           -2.0          15%
``scan_in``     -5.8            +0.5          15%
``rst_n``       +3.1            +0.7          15%
``load_en``     +72.4           +15.8         32%
``stall``       +12.9           +33.1         42%
``res_*``       +0.9            +19.2         15% (output)
==============  ==============  ============  =============

2 Cause
=======

An input's budget counts from the clock arrival at a reference register
near the mean, and the 5% derates apply to both clock paths without a
common-path credit. With about 190 ps of tile clock latency at SS, the
derates take about 19 ps from setup at SS and, against a minimum input
delay of 0, about 12 ps from hold at FF. The capture registers also have
18 to 36 ps of setup at SS behind their scan multiplexer. The 129 ps that the
15% share leaves inside the tile must then hold the setup at SS, and enough
delay for hold at FF, which the delay cells give at about twice their FF
delay at SS. Hold repair on the same paths after the setup repair found
about 15 ps short at the worst ports.

Clock skew cannot close it: moving a capture register's clock later gains
as much setup at SS as it loses hold at FF, times the SS to FF delay ratio
of the hold cells. Hold cells in LVT or SLVT instead of RVT were tried in a
scratch run after the tree and left the worst setup at -18.6 ps against
-14.7 ps with the library's choice.

3 Fix
=====

The flow repairs hold after setup and lets it take setup slack, so that
hold holds at FF and the miss stays on setup at SS, where a faster top side
of the path can still make it up in the flat run. The port budgets belong to
the plan and were not changed. Closing the tile alone needs one of:

- a shorter tile clock tree (each 10 ps of latency is worth about 2 ps of
  the gap), which the tree builder did not give at the same skew,
- a larger tile share for the load and broadcast ports, taken from the top
  side (60% and 55%), which has its own die-wide paths to carry,
- a capture register without the scan multiplexer on these ports.

4 Figures
=========

The stages of run 9 are listed below (slack in ps, worst at SS and FF).

==============  ======  ===========  ==========  ==========  ==========  ======
stage           cells   utilisation  setup SS    hold SS     setup FF    hold FF
==============  ======  ===========  ==========  ==========  ==========  ======
detail_place    27,004  60.9%        +20.0       (ideal)     --          --
cts             28,076  63.3%        -16.3       +10.4       +50.3       -0.5
global_route    28,205  63.4%        -14.1       +8.8        +51.9       0.0
final           28,205  63.4%        -15.0       +8.6        +52.2       -2.0
==============  ======  ===========  ==========  ==========  ==========  ======

The clock tree is built of LVT buffers from the north pin with a skew limit
of 15 ps. Register arrivals, midway between early and late, are listed
below.

======  =============  ==========  ======
corner  stage          mean (ps)   spread
======  =============  ==========  ======
SS      cts            191.1       10.1
SS      final          190.6       9.5
FF      final          115.0       7.2
======  =============  ==========  ======

The clock gates see their clock about 60 ps ahead of their registers'
mean. The ``stall`` path into the worst gate's enable meets setup by
12.9 ps on the routed tile (review finding R9), with 500 ps outside the
tile and 65 ps of gate setup at SS.

Global routing left 5 gcell edges above the router's adjusted capacity,
all within their tracks. Detailed routing ended with 0 violations, and the
checker found 0 markers. Wire length is 137,500 um on M1 to M5, with 37% on
M3. 87,377 filler cells fill every row.

5 Not checked
=============

Sign-off was run only for slack, electrical and clocks. The electrical
check also failed on 18 ``bc_op`` inputs, which meet an AND gate with no
buffer in front (``port_buffers``).

6 Routed repair of the port paths (runs 15, 17, 18, 21)
========================================================

Run 15 repeats run 9 on the flow of commit 11d79bf. Its whole sign-off
failed on setup at SS (-10.8 ps), hold at FF (-2.7 ps) and on three scan
outputs that their chains' last flops drove beside their own logic
(``port_buffers``). Every output port that no buffer or inverter drives
alone now gets a buffer of its own. Placed at the north edge among the
result-port cells, the buffers left ``res_data[21]`` without pin access and
the routed repair ended with 2,721 markers (run 17); placed beside their
drivers they route clean (run 18, commit a140cf9), whose sign-off failed
only on setup at SS, by 8.9 ps, with hold met.

Within the 15% share, setup at SS and hold at FF of a port path both rest
on the few buffers between the port and its capture register. For each
such endpoint the sum of its setup slack at SS and its hold slack at FF
was 3 to 10 ps on the flow's own timing, so the paths can be met only by
fine steps of delay that give up more setup at SS than hold at FF. The
routed repair now makes those steps itself (``flow/lib/eco_port_trade.tcl``):
on paths from input ports it swaps cells, one at a time from the port on,
to the next faster threshold of the same size where setup at SS is under
5 ps, keeping a swap only if hold at FF through the cell stays at 2 ps or
more, and to the next slower one where hold is short and setup can pay.
Swaps keep the footprint, so the routing stands. In run 21 (commit
d851f07, and 1ed0fdd with the same layout) 112 cells were swapped faster
and 4 slower. The worst setup at SS on the flow's timing went from -9.5 to
-1.7 ps, and sign-off's from -8.9 to -3.9 ps on 41 endpoints, with hold
met at every corner. Sign-off reads these paths 2 to 3 ps worse than the
flow, since its reference register for the port budgets differs.

The miss is listed in ``signoff/pending``. Timed flat, with the top's
loader and sequencer registers in place of the budgets, the same paths
meet setup at SS by 106.5 ps on the load bus and 133.4 ps on the
broadcast (``flat_timing.rst``).

Run 21 has 28,537 cells at 63.8% utilisation, 8.8% SLVT, and 139,244 um
of wire on M2 to M5 with no wire on M1. Global routing left 8 gcell edges
above the router's reserve and none short of tracks, and detailed routing
ended with 0 violations.
