..
   ===========================================================================
   top_route.rst          top clock trees, global route and routing
   ===========================================================================

###########################################
Top routing: estimates, crosstalk cures
###########################################

1 Result
========

The first top built on the routed tile's views (run 10) placed with 168 ps
of setup miss, where run 8 had met the clock on the placed tile's views.
Global routing then read -173 ps and 11,011 ps of total negative slack at
SS, with 19,945 cells against 14,676 in run 8. The run was stopped before
detailed routing. The worst paths all crossed the die:

.. code-block:: text

   slack   start -> end                                        ends
   -173.1  res_ready -> u_pix_loader.u_pix_ready                 1
   -143.1  u_pix_loader.u_load_pixel -> u_tile_N               118
   -138.5  u_stall_ctrl.u_stall -> u_prior_interp.g_preadd     34
   -101.8  u_tile_N -> u_collector.u_res_data                   23

2 Cause
=======

Two causes were found, one after the other.

The router's estimates had been set to follow its extraction rules at every
level. At the top this replaced the M6 and M7 wire values that the placement
takes for the long nets over the tiles, so every die-wide net read as if it
ran on the average layer. The repairs answered with chains of small
buffers (BUFx2 to BUFx4, 45 to 80 ps a stage, eleven stages along the load
bus) that global routing then found too slow.

With the M6 and M7 values back (run 11), placement met the clock again
(+23.0 ps) and the tree left -19.2 ps, but the repair on global routes
took setup to -478 ps. Its log showed the repair treating 5,431 nets over
the tiles as crosstalk victims and inserting 10,520 buffers:

.. code-block:: text

   [INFO RSZ-9972] Found 5431 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 10520 buffers in 9017 nets.

No limit of the project asks for that cure.

3 Fix
=====

The extraction rules now price the estimates only at a level that does not
name its signal wire layers, so the tile keeps them and the top keeps M6
and M7. The crosstalk cures are turned off at the top (run 12). A higher
price of area for setup repair was tried once (run 13) and lost 45 ps at
global route, so it was taken out again. Run 14 repeats run 12 through
detailed routing, extraction and the merged GDS. The figures are listed
below, in ps at SS.

=====  ==========================================  =============  ==========  ========
run    change                                      stage          setup SS    TNS SS
=====  ==========================================  =============  ==========  ========
10     routed tile views                           global_route   -173.1      -11,011
11     top keeps M6 and M7 estimates               global_route   -478.4      -242,181
12     crosstalk cures off at the top              global_route   -48.2       -371.5
13     higher area price for setup                 global_route   -93.5       -894.0
14     as run 12, routed and extracted             final          -45.4       -282.4
=====  ==========================================  =============  ==========  ========

4 Global route and congestion
=============================

Run 14's global route has no gcell edge over its tracks. 543 edges of the
row channel and of the M6 and M7 bands beside it exceed the 20% (30% on M2)
of tracks that the router holds back, by 551 tracks in all. The tightest
area, (358.0, 135.7) to (360.2, 137.9) um in the row channel, is at 106% of
what the router counts as routable. Detailed routing ended with 0
violations, and the checker found 0 markers and the wiring check 0 opens.

``mpic_top_congestion.png`` shows, for each 0.57 um gcell, the fullest
layer's global route demand over its tracks less the router's reserve.
White is under 50%, yellow to red 50 to 100%, black over 100%, and gcells
wholly inside a tile are grey (M2 to M5 are closed there). The map shows that
the load bus, the broadcast and the collection stay along the row channel
and on M6 just above and below it. They do not spread over the tile rows
in bands, as the plan foresaw, because every tile pin faces the channel.
Wire length is 36% on M6 and 12% on M7.

5 Clock trees
=============

The clk tree runs from the south pin to the sixteen tile clock pins and the
top's registers. The tree builder delays the top's registers by the tiles'
clock latency, which it takes from the tile's Liberty view. The figures at
SS on extracted parasitics are listed below (review finding R12).

==========================================  ==========  ==========
quantity                                    run 14      budget
==========================================  ==========  ==========
``clk`` pin to tile clock pin, mean         180.9 ps    280 ps
tile clock pins, spread                     22.6 ps     40 ps
tile pin to tile registers, mean            190.6 ps    280 ps
insertion to tile registers, mean           371.5 ps    595 ps
top registers' mean less tiles' mean        -10.8 ps    20 ps
top registers, spread                       29.3 ps
``apb_clk`` registers, mean and spread      127.7, 6.3 ps
==========================================  ==========  ==========

6 Open
======

Run 14 misses setup at SS by 45.4 ps on four groups of paths. Hold is met
at SS (+25.3 ps) and FF (+6.9 ps).

- ``u_stall_ctrl.u_stall`` to ``u_prior_interp.g_preadd[*].u_sums``
  (-45.4 ps): the stall register in the east strip reaches the
  interpolator in the west strip within one cycle. A copy of ``stall_q``
  registered in the west strip would take the die out of the path (RTL,
  ``stall_ctrl`` and ``prior_interp``).
- ``u_prior_interp.g_preadd[*].u_sums`` to ``u_prior_interp.u_filtered``
  (-35.7 ps): 20 levels of full adders and gates inside the west strip
  (RTL, ``prior_interp``: one more pipeline stage in the FIR's sum, or a
  faster adder map in synthesis).
- ``res_ready`` to ``u_pix_loader.u_pix_ready`` (-23.4 ps): the loader
  reads the port without a register (RTL, ``pix_loader``).
- ``u_prior_fifo.u_read_ptr`` to ``u_prior_interp.g_preadd[*].u_sums``
  (-17.0 ps).

Runs 11 to 14 were made by the flow's stage scripts one after another,
with the same scripts and settings that make runs.

7 Closing the top
=================

7.1 Interpolator paths (runs 16, 19, 20)
----------------------------------------

The three west-strip groups of section 6 were mended in the RTL, each at
the cause that its path report gave:

- the outer pre-add sum is formed for both of its inputs before
  ``consume``, which the stall reaches, selects one; at a row start every
  sum is twice the buffer head, so the head passes one adder at most;
- the tap weighting is registered before its saturation, which moves
  behind the register;
- the prior buffer's read position is one-hot, so its head is an AND-OR of
  the entries.

Run 16 (commit fb93b3d) met setup at SS by +53.3 ps after routing. With
the tile of run 18, the top of run 19 missed by 1.4 ps from ``stall_q``
through the interpolator's read into ``prior_ready``. The buffer's count
and its room test are now formed for both values of the read, which
selects last (commit 671d5d7): run 20 met setup at SS by +15.8 ps and hold
at FF by +8.6 ps. The bench passes with 208 and 212 cycles throughout.

7.2 Sign-off of run 20
----------------------

The first whole sign-off of the top (run 20) failed five checks:

.. code-block:: text

   FAIL crossings   164 crossings with no [[crossing]] entry
   FAIL electrical  port_buffers: 28 ports meet logic with no buffer or pad between
   FAIL clocks      port_skew/func/SS/clk: 0.045235 ns (at most 0.04445),
                    u_pix_loader.u_pix_ready...CLK at 0.434, mean 0.3888
   FAIL drc         rule/V0.M1.AUX.3: 1 at (417.82, 201.82) in mpic_top
   FAIL levels      mpic_tile: report.json says FAIL

Slack, mutants, gatesim, equivalence, LVS, IR and power passed. The
fixes were: ``[[crossing]]`` entries for the configuration handshake, its
held set and both resets; a buffer of its own for every output port that
no buffer or inverter drives alone (72 ports at the top); one late-clock
buffer in front of the ``pix_ready`` register instead of two; and signal
routing from M2 up, since the marker lay on a router wire on M1 inside a
tile, which widened a cell pin over its V0 cut. ``levels`` follows the
tile's own verdict.

7.3 Final run (run 22)
----------------------

Run 22 (commit 1ed0fdd) meets setup at SS by
+15.9 ps and hold at FF by +8.5 ps on the flow's own timing, with 12,773
cells and 19.0% SLVT. Global routing leaves no gcell edge short of
tracks, 116 edges use 123 tracks of the router's reserve, and detailed
routing ends with 0 violations. Wire is 34% on M6 and 12% on M7.
