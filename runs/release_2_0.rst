..
   ===========================================================================
   release_2_0.rst        release 2.0, the six-lane derivative, first pass
   ===========================================================================

###########################################
Release 2.0, first pass
###########################################

1 Change
========

Release 2.0 is release 1.1's RTL (release 1.0's with the nearer-return
patch) elaborated with six MAC lanes (``eco/six_lanes.patch``, applied
after the nearer-return patch to a copy of ``rtl/`` and ``tb/`` by
``make r20-src``). A batch takes 192 cycles (93.75 Mpixel/s at
1.125 GHz) and the latency is 196 advancing edges, against the
specification's bound of 200 at six lanes. Ports, clocks, modes, the
top's port budgets, the stall, the scan architecture and every target of
the specification stay. Both levels are placed and routed anew in their
own settings (``flow/mpic_tile_2_0``, ``flow/mpic_top_2_0``) by
``eco/release_2_0.mk``, with release 1.0's stage scripts and release
1.3's leakage methods. ``make release-2-0`` builds both levels with GDS
and views. All figures below come from the build of commit 0b6dc6c,
and each names its run.

This is the release's first pass, made however dirty. It states the
derivative's outline, which becomes a locked goal before closure.

2 RTL and bench
===============

The locked bench runs unchanged on the derivative. It derives the batch
time, the latency and its limit (B + 8 = 200) from the lane count.

=====================================  ===============  ===================
run                                    result           time
=====================================  ===============  ===================
sign-off bench, Verilator, 11 runs     14 of 14 pass    78 s (``--only``)
four-state simulator, 11 runs          11 of 11 pass    5 s, four at a time
batch time                             192 cycles       every run
latency                                196 edges        every run, spread 0
=====================================  ===============  ===================

The four-state runs are ``make r20-bench-four-state``. A run passes only
with exit status 0 and the bench's own ``BENCH PASS``, because the
watchdog ends a run with ``BENCH FAIL`` and status 0. ``make
test-r20-bench-four-state`` cuts a run short with a 500 ns watchdog and
sees the check refuse it. No RTL change beyond the lane count was made.

3 Synthesis, count and leakage price
====================================

Both levels were synthesised at SS with their functional constraints and
release 1.3's leakage price of 1 (``R20_LEAK_PRICE``). The tile's flow
constraints load each output with its largest extracted load at release
1.3's top and hold the outputs' edge to 288 ps (``make tile-2-0-loads``,
``constraints/mpic_tile_2_0/loads.sdc``). The counts by level are given
below against the plan's estimate.

==============================  ===============  ===============  ===============
figure                          tile             plan (tile)      top's own cells
==============================  ===============  ===============  ===============
cells after synthesis           28,204           about 27,700     7,277
registers                       3,590            3,590            2,454
cell area after synthesis       3,983.1 um2      about 4,000 um2  1,194.0 um2
cell area after scan swap       4,244.8 um2      about 4,265 um2  1,372.6 um2
cells placed                    29,656           ..               10,102
cells routed (final)            31,048           about 31,500     13,906
==============================  ===============  ===============  ===============

Release 1.3's tile synthesis had 27,514 cells and 3,876.5 um2 at five
lanes, and release 1.0's top 7,182 own cells and 1,185.4 um2.

The price was read on placed trials of the tile by threshold class, as
the release 1.3 record reads its own (``make r20-tile-class``,
``runs/release_2_0_tile_placed_class.txt``, leakage at SS from the
flavour table on placement estimates).

===================================  ===============  ===============
figure                               trial 1          trial 2
===================================  ===============  ===============
global placement                     sizes freely     keeps thresholds
placed cells                         29,426           29,656
SLVT / LVT / RVT                     323 / 18,203 /   405 / 13,049 /
                                     10,900           16,202
utilisation                          60.2%            61.2%
worst setup at SS                    +15.2 ps         +15.7 ps
leakage at SS                        339.4 uW         291.4 uW
LVT logic cells above 60 ps slack    4,907            1,985
===================================  ===============  ===============

Synthesis left 612 SLVT, 11,140 LVT and 16,452 RVT cells. The first
trial ran the stage script's own global placement, which sizes cells on
its rough estimates and moved 7,063 cells from RVT to LVT, most of them
with far more slack than they need. Release 1.3's tile keeps each cell's
threshold in global placement, and that step belongs to its leakage
methods, not to its interface overlays, so release 2.0 takes it too
(``place_globally`` in ``flow/mpic_tile_2_0/setup.tcl``). The second
trial leaks 4.5% more than release 1.3's placed trial at five lanes
(278.8 uW), in line with the larger tile, and its SLVT cells are 1.4% of
the total. The trials show no reason to change the price, so it stays
at 1.

4 Floorplan and placement trials
================================

4.1 Tile
--------

The tile's own settings carry no fixed core until the floorplan freeze
(design review, D1). The floorplan script of release 1.0 derives the core
from the scan-inserted cell area at 58%, with release 1.0's ratio of
height to width (114/54), even rows, whole sites and the 1.08 um margin,
and spreads the north pins in their groups and order over the new width.
The derivation is shown below.

=====================================  ===================
quantity                               value
=====================================  ===================
synthesis cells / flops                28,204 / 3,590
cell area after scan swap              4,244.8 um2
core area at 58%                       7,318.6 um2
rows (even, 0.27 um)                   462
sites (0.054 um)                       1,087
core                                   58.698 x 124.740 um
tile (die)                             60.858 x 126.900 um
tile area                              7,722.9 um2
height over width                      2.085
utilisation after scan                 58.0%
=====================================  ===================

The core of 1,087 sites by 462 rows is the derivative's floorplan freeze
and is fixed in its settings (``core_sites_rows``), as release 1.0 fixed
its own. The floorplan check passes on the tile after the scan swap
(58.0%, within one point of 58%) and after placement (``make
check-floorplan-2-0``).

4.2 Top
-------

The die is derived by release 1.0's floorplan script from the new tile's
LEF and the strips, with the units in their places and the same pin
edges, M8 and M9 mesh and bump pitch. The derivation is shown below.

=====================================  ===================
quantity                               value
=====================================  ===================
tile                                   60.858 x 126.900 um
strip cell area: west, centre, east    543.3, 279.4, 24.8 um2
strip width (least width binds)        10.8 um each
channels: column, row                  7.83 to 8.26, 9.72 um
core                                   599.616 x 274.860 um
die                                    601.776 x 277.020 um
die area                               166,704.0 um2 (0.167 mm2)
aspect                                 2.17 : 1
=====================================  ===================

The column channels are set to 8 um, and the 0.432 um snap of the tile
origins makes them 7.83 to 8.26 um. The outline to lock is a die of
601.776 by 277.020 um, 166,704.0 um2, against the plan's estimate of
about 604 by 277 um and 167,000 um2. The top's floorplan check passes at
placement (die 2.17 to 1, channels at most 9.72 um, keep-outs clear,
each of its four chains whole).

The one change to the top's grid is an M6 offset of 6.9 um instead of
1.5 um. With the taller tile the south edge of the north tile row, where
the mirrored tile pins lie (143.100 to 143.184 um), fell under the VDD
strap from 142.836 to 143.124 um, and the first routed top had 95 shorts
on M6 there. Half a pitch up, every M6 strap clears both rows' pins by
4 um or more, and the routed top has no violation.

4.3 Placement trials
--------------------

Both levels were placed at SS with scan flops, clock gates, 5% OCV and
27 ps uncertainty, before the clock tree. The tile's worst setup was
+15.7 ps, with the scan outputs (+15.7 ps), the solver's multiplier
inputs (+20.5 ps), the decode and residual paths and lane 2's product
(+22.8 ps) first. The sixth lane's reduction is not among the critical
paths. The top's worst setup was -29.5 ps on one endpoint on its first
trial, ``res_ready`` to the loader's ``pix_ready`` register across the
die, within the 44 ps aim, and the next was +10.0 ps in the prior
interpolator. With the settings of the recorded pass (section 5.1) the
same endpoint reads -9.9 ps at placement and the next +64.6 ps.

5 First full pass
=================

5.1 Flow
--------

Both levels ran scan stitching (four chains a tile, 68 in all), clock
trees of LVT cells (the top's balanced to the new tile's latency),
routing (tile M1 to M5, top M1 to M7, M8 and M9 for power), the router's
power recovery and release 1.2's swap stage with its rules and
exclusions, fill, GDS and views at SS, TT and FF. Three faults of the
first runs were mended before the pass recorded here.

- The swap stage stopped at the first of 517 port path hold cells that
  release 1.3's repair keeps for release 1.1's arcs. Release 2.0 leaves
  them free, and the swap stage judges each swap by its rules.
- The sign-off's extraction read the routed tile's worst endpoint 5.7 ps
  below the flow's (-0.9 ps against +4.8 ps at a 5 ps margin). The
  routed repair and the power recovery now keep 10 ps.
- The top's last setup round, limited to few cells, changed nothing on
  ``res_ready`` (-89.8 ps after the tree), and is a plain repair with
  SLVT allowed. The swap stage then takes most of those cells back.

The top's routed repair stage places release 1.0's two late clock
buffers (LVT and SLVT) in front of that register. The swap stage made
3,339 swaps on the tile (3,330 LVT to RVT) and 4,140 on the top.

5.2 Sign-off runs
-----------------

Both levels had whole sign-off runs in both modes (``signoff run
signoff/mpic_tile_2_0.toml`` and ``signoff/mpic_top_2_0.toml``, excerpts
in ``runs/release_2_0_signoff.txt``). Neither is signed off. The
verdicts and failures by class are given below.

==========================  =============================  =============================
figure                      tile                           top
==========================  =============================  =============================
verdict                     SIGNOFF FAIL, 26 passed        SIGNOFF FAIL, 26 passed
failed                      goals, record                  slack, ir, levels, record
worst setup (SS)            +9.3 ps                        -20.5 ps
worst hold (FF)             +10.2 ps                       +11.9 ps
leakage at SS, 100 C        0.2013 mW (goal 0.2011)        0.0684 mW (goal 0.2209)
power at SS                 4.439 mW                       73.13 mW (with the tiles)
IR drop                     0.22% (VDD)                    2.23% VDD (limit 2%)
batch, latency              192, 196 (spread 0)            192, 196 (spread 0)
==========================  =============================  =============================

The failures fall in four classes.

- Timing, top: one endpoint misses setup at SS in the functional mode by
  20.5 ps, ``pix_valid`` to the enable of the loader's first
  ``u_active`` clock gate. The port's delay counts from the mean register
  arrival, which rose from 384.5 ps in release 1.0 to 447.6 ps at SS as
  the top's tree was balanced to the new tile's clock latency (213.4 ps
  against 182.3 ps), while the gate's own clock arrives at 236.8 ps. The
  other 8,685 endpoints meet it.
- Power grid, top: the static IR drop on VDD is 2.23% (14.0 mV) in tile
  11, against 2% and release 1.3's 1.60%. The tile draws 4.44 mW at SS
  against release 1.3's 3.82 mW, and VSS reads 1.97%.
- Leakage, tile: 0.2013 mW against the goal of 0.2011 mW, 0.1% over.
- Record: no row of either level is recorded yet, and the top's
  ``levels`` reads the tile's failing run.

The block's leakage at SS is 16 x 0.2013 + 0.0684 = 3.289 mW, within the
plan's 3.439 mW (60% of release 1.1's 5.732 mW). Total power at TT was
not run in this pass.

5.3 Flat run and project checks
-------------------------------

``make r20-checks`` ran the project's checks on the routed levels of the
derivative.

=========================  ====================================  ========
check                      result                                verdict
=========================  ====================================  ========
SLVT share                 tile 1.3%, top 0.5%                   PASS
utilisation (routed)       tile 63.4%, within 55 to 70%          PASS
four-state, control        known at 3,189 core and 558 APB       PASS
                           edges
scan shift                 4 tile chains, 68 top chains          PASS
flat, func SS              setup -19.2 ps, hold +28.2 ps         FAIL
flat, func FF              setup +148.2 ps, hold +10.2 ps        PASS
flat, shift SS and FF      setup +5,171.7 ps, hold +10.2 ps      PASS
clk skew                   49.9 ps at SS, 35.2 ps at FF          PASS
insertion delay            507.2 ps at SS (limit 595)            PASS
=========================  ====================================  ========

The flat run's one miss is the top's ``pix_valid`` path of section 5.2.
Its next worst path is inside tile 1 at +4.0 ps. Among the 34 worst setup
paths at SS and the 20 worst hold paths at FF there is no path through a
tile port, so release 1.0's port budget shares were kept and were not
re-derived from the routed top in this pass. A table of each tile port's
slack at the top was not made.

The floorplan check's chain trace now follows clock inverters as well:
the top's setup repair had put a ``CKINVDCx20`` cell on a scan path, and
the trace stopped there with 687 flops counted on no chain, although
the chain shifts in the scan simulation.

5.4 Hand-off
------------

``make r20-handoff`` wrote both levels' GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and SDC with their manifests into
``build/handoff_2_0`` and read them back. All 18 of its checks passed,
among them both levels in both modes at SS and FF against the flow's
setup and hold within 0.1 ps and under OpenSTA.

5.5 Mutants
-----------

The tile's mutant check passed with survivors 6 and 95, the top's with
survivors 6, 12, 30 and 102. Their verdicts at six lanes are in the
verification document, sections 9.1 and 9.2, all unobservable as at five
lanes. The change of finding D3, the scale register written at solve
step 0, was not drawn in the tile's check and changes results at six
lanes. The ``workload`` run kills it in tile 0, and the top's check draws
it in tile 3, where ``nearer_return`` kills it, so no bench file was
changed.

6 Open
======

- Top setup at SS, ``pix_valid`` to the loader's clock gate, -20.5 ps.
- Top IR drop on VDD, 2.23% against 2%.
- Tile leakage 0.2013 mW against 0.2011 mW.
- No recorded rows, so ``record`` fails at both levels and the top's
  ``levels`` with it.
- Total power at TT, the per-port table of the tile's interface at the
  top, and the tile's output loads from the derivative's own top are not
  yet made. The tile still carries release 1.3's top loads.
- The outline goal on ``die_area_um2`` is not in the top's locked limits
  yet.
- The verification document, section 7.3, says a tile without its reset
  matches from the second edge of the reset on. The shadow runs at six
  lanes (section 9.2) measured the third edge in the mid-traffic resets.
  The verdict does not depend on it, and section 7.3 is unchanged.
