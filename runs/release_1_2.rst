..
   ===========================================================================
   release_1_2.rst        release 1.2, standby leakage recovery
   ===========================================================================

###########################################
Release 1.2
###########################################

1 Change
========

Release 1.2 moves logic cells of release 1.1's routed levels (commit
59ad800) to a higher threshold where their paths have slack, and changes
nothing else: no function, port, register, clock, latency or throughput.
The three threshold flavours of an ASAP7 cell share outline, pins and
obstructions and differ only in their threshold implant, so a swap moves
no cell and changes no wire. The recovery stage of ``eco/leakage.mk``
(``flow/lib/vt_recover.tcl``) makes the swaps on the tile first; the
tile's GDS, extraction and views at SS, TT and FF are then made again, and
the top's own cells are judged against the new tile's views.

2 Release 1.1 at SS and TT
==========================

Release 1.1 was rebuilt from its own files (``make gds views eco`` on an
empty build folder; its netlists, DEFs and SPEFs equal the sums in
``runs/release_sums.sha256``). Its power was measured by power-only
sign-off runs of configurations that include release 1.1's own and set
only ``power.corner``: ``signoff/mpic_tile_eco_ss.toml`` and
``mpic_tile_eco_tt.toml``, ``signoff/mpic_top_eco_ss.toml`` and
``mpic_top_eco_tt.toml``, each run with ``--only power`` and its own
``--out``.

Tile, SS (``mpic_tile_eco_ss``): power 4.029 mW, leakage 0.3352 mW. By
class and kind, from the run's ``power/instances.tsv`` and the tile's DEF
(``scripts/leakage_breakdown.py``):

.. code-block:: text

   class  kind                 cells         uW   share
   SLVT   flops                    5       0.79    0.2%
   SLVT   logic                 2693     127.01   37.9%
   LVT    clock network          339      15.88    4.7%
   LVT    flops                 1050      38.01   11.3%
   LVT    logic                15907     134.62   40.2%
   RVT    clock network            2       0.01    0.0%
   RVT    flops                 2428       9.61    2.9%
   RVT    logic                 5748       9.30    2.8%
   SLVT   logic cells           2698     127.80   38.1%
   LVT    logic cells          17296     188.51   56.2%
   RVT    logic cells           8178      18.92    5.6%
   total                      118520     335.23

(The rows of filler and tap cells, which leak nothing in the kit's
Liberty, are left out; the total counts them.)

Top, SS (``mpic_top_eco_ss``): power of its own cells 2.185 mW, leakage
0.3682 mW.

.. code-block:: text

   class  kind                 cells         uW   share
   SLVT   clock network            1       0.04    0.0%
   SLVT   flops                  169      37.81   10.3%
   SLVT   logic                 2713     267.81   72.7%
   LVT    clock network          400      19.78    5.4%
   LVT    flops                   89       2.65    0.7%
   LVT    logic                 1047      20.16    5.5%
   RVT    clock network            1       0.00    0.0%
   RVT    flops                 2196       8.64    2.3%
   RVT    logic                 7289      11.32    3.1%
   other  mpic_tile               16       0.00    0.0%
   SLVT   logic cells           2883     305.66   83.0%
   LVT    logic cells           1536      42.59   11.6%
   RVT    logic cells           9486      19.97    5.4%
   total                     1200142     368.22

What the top's figures count: its own cells only. The sixteen tile
instances stand in the instance table with no leakage, and the tiles'
power enters the top's ``power_mw`` only as ``macro_power_mw``, taken from
the tile's own run. In these power-only runs ``macro_power_mw`` was 0, so
the top's ``power_mw`` and ``leakage_power_mw`` above are those of its own
cells. The whole block's leakage is therefore the top's own figure plus
sixteen times the tile's.

At TT (``mpic_tile_eco_tt``, ``mpic_top_eco_tt``):

==============================  =========  =========  ====================
figure                          SS         TT         source
==============================  =========  =========  ====================
tile leakage                    0.3352 mW  0.0420 mW  tile runs
tile total power                4.029 mW   4.547 mW   tile runs
top leakage, own cells          0.3682 mW  0.0548 mW  top runs
top total power, own cells      2.185 mW   2.305 mW   top runs
block leakage (top + 16 tiles)  5.732 mW   0.727 mW   sum
block total power               66.65 mW   75.05 mW   sum
==============================  =========  =========  ====================

By class at TT, the tile's leakage is 50.2% SLVT, 46.5% LVT and 3.3% RVT
(21.06, 19.53 and 1.38 uW), and the top's 89.7%, 7.7% and 2.6% (49.16,
4.20 and 1.45 uW). SS, 100 C leaks eight times TT in the tile and seven
times in the top.

3 Estimate
==========

The estimate was made from release 1.1's slack at each cell, before the
recovery stage first ran whole. It is the stage's search pass run alone on
release 1.1's routed databases, at SS in the functional mode, while the
stage was being written and before its check passes existed: each
candidate's slack at its pins, each step's slack used when swapped alone,
and the greedy order by leakage saved per picosecond. Transition limits
rejected no candidate of either level in that pass, and hold at FF was not
yet judged. The leakage after is release 1.1's leakage at SS from the
power run, with each swapped cell's own figure scaled by the Liberty's
ratio of the new flavour to the old at SS.

=====================  ==========  ==========  =========================================
figure                 tile        top         basis
=====================  ==========  ==========  =========================================
logic cells, release   27,831      13,491      candidates: all but clock tree cells,
                                               clock gates, synchroniser flops, taps,
                                               tie cells and fillers
under 15 ps already    978         0           setup slack at SS of any pin
SLVT to LVT            751         709         kept by the search
SLVT to RVT            297         2,052       kept by the search
LVT to RVT             7,195       918         kept by the search
cells resized          8,243       3,679       sum of the three
leakage at SS, after   0.240 mW    0.071 mW    release 1.1's per-instance leakage,
                       (-28%)      (-81%)      swapped cells scaled by the Liberty
=====================  ==========  ==========  =========================================

The tile is bound by slack: its worst path at SS has 6.8 ps, and 65 of its
endpoints have less than 15 ps. Its SLVT cells lie on its longest paths,
and of 2,693 only 1,048 were swapped. The estimate therefore misses the
aim of 40% at the tile and for the whole block, which the tile's sixteen
instances set. The top's worst path at SS has 30.4 ps, and its estimate
takes 87% of its candidates' leakage by the Liberty's stateless values.

For the whole block the estimate is 0.071 + 16 x 0.240 = 3.91 mW at SS,
32% below release 1.1's 5.732 mW.

The goals on ``cells_resized`` are twice these estimates: 16,486 for the
tile and 7,358 for the top. The goals on ``leakage_power_mw`` are 60% of
release 1.1's figures at SS: 0.2011 mW for the tile and 0.2209 mW for the
top.

4 Recovery stage
================

``make lp`` runs the stage on release 1.1's routed levels, rebuilt as in
section 2, with 8 threads. Each pass is a session of its own on the
release's database, with the swaps kept so far applied to it from a list.
Each pass times its corner in two scenes: one with release 1.1's
parasitics as the sign-off extracts them (``signoff run ... --only
parasitics`` on release 1.1's configurations, 2 min 45 s for the tile),
one with the flow's own extraction, which the timing views and the flat
timing check read. The two differ by up to 19 ps on a path, in either
direction, and every rule is judged at the worse of them.

=====  ============  ==========================================================
pass   mode, corner  what it does
=====  ============  ==========================================================
1      func, SS      reads each candidate's slack, swaps each step alone to
                     measure the slack it uses, then takes the steps in the
                     order of leakage saved at SS per picosecond used, keeping
                     each only if its rules hold
2      shift, SS     judges every kept swap; takes back those that break one
3      func, FF      as 2, for the hold rule and guard
4      shift, FF     as 3
5      func, SS      as 2, and writes the database
6-8    shift SS,     judge the final list again and fail on any break
       func FF,
       shift FF
=====  ============  ==========================================================

The rules are those of the plan, section 10, with three guards of the
stage's own, each found on a trial layout of the stage:

- a near-failing setup endpoint (under 15 ps at SS in release 1.1) may
  lose no slack to a swap anywhere: the timer takes the worst edge at a
  pin from whichever input it comes, and a swapped flop's clock pin loads
  its clock net differently and moves the edge of its neighbours;
- a hold endpoint under 15 ps at FF in release 1.1 may lose no hold slack,
  or, where no swapped cell on its paths or clock paths is the cause, may
  fall no lower than the hold rule's floor (the lesser of its release value
  and 5 ps);
- the tile's 68 output drivers keep their cells: at the top the result
  wires carry up to four times the tile budget's 4 fF, and a swapped
  result driver gave a 336 ps edge there against the 320 ps limit.

Edges are judged on the pins of each swapped cell's output net, on those
of the nets that its loads drive, and, once the swaps are made, on every
pin of the level. The stage took 17 min for both levels, with their final
stages, GDS and views.

============================  ========  ========
figure                        tile      top
============================  ========  ========
candidates                    27,763    13,491
kept by rule: clock tree      215       318
kept by rule: clock gates     126       84
kept by rule: synchronisers   0         12
kept by rule: output drivers  68        0
SLVT to LVT                   726       724
SLVT to RVT                   271       1,912
LVT to RVT                    6,683     890
swaps kept                    7,680     3,526
estimate (section 3)          8,243     3,679
============================  ========  ========

================================================  ========  ========
rejected or taken back, by reason                  tile      top
================================================  ========  ========
under 15 ps of setup at SS in release 1.1 (cells)  976       0
setup under 15 ps, the step alone (steps)          5,766     6
setup under 15 ps, after earlier swaps (steps)     6,562     1,279
near-failing setup endpoint lost slack (steps)     44        0
setup under 15 ps in a later check (cells)         95        35
clock load of a near-failing endpoint (cells)      220       49
hold guard, next to the worst path (cells)         317       41
transition (cells)                                 0         0
capacitance (cells)                                0         0
hold rule of a swapped flop (cells)                0         0
================================================  ========  ========

The worst edge on a swapped cell's output net is 57.1% of the 320 ps limit
in the tile and 89.6% at the top, and no pin went over 90% that had not
been over it in release 1.1. One hold endpoint of the tile lost 0.10 ps
at FF with no swapped cause found and stays above its floor. Slack binds
the tile: its release has 66 setup endpoints under 15 ps and 976
candidates already under the floor, and the steps that break the floor
alone or after others are most of those not taken. Transition and the hold
rule bind nothing at either level; the hold guard takes back 537 tile
swaps and 90 top swaps.
