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

5 Sign-off of the levels
========================

Each level was signed off on the build of section 4, one run at a time,
with ``--record`` to write its figures into ``runs/signoff.csv``: the tile
whole (1,899 s), then the top without the checks that its
RTL and function share with release 1.1's top and without the decks
(``--only design,bench,size,structure,frozen,placement,macros,grid,
routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,levels,goals``, 1,220 s). The whole runs of both
levels are those of ``make signoff`` in section 7.

.. code-block:: text

   signoff run signoff/mpic_tile_lp.toml --record
   PASS  frozen       26 of 26 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  power        3 of 3 items passed
   FAIL  goals        5 of 6 items passed
           fail leakage_power_mw: 0.24893 (at most 0.2011)
   SIGNOFF FAIL mpic_tile_lp: 27 passed; failed: goals

   signoff run signoff/mpic_top_lp.toml --record --only ...
   PASS  frozen       26 of 26 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   FAIL  levels       0 of 1 items passed
           fail mpic_tile: build/signoff/mpic_tile_lp/report.json says FAIL
   PASS  goals        10 of 10 items passed

The tile's leakage goal fails: the swap rule reaches 25.7% below release
1.1 at SS, 100 C, not 40%. It stands in ``signoff/pending`` as a listed
miss, so the tile's verdict is OPEN, and the top's ``levels`` check, which
reads the tile's run, is then open too (the sign-off marks it ``open:
listed at the block's level``; no row of the top's is needed). Every other
check of both levels passed. The frozen tables held logic, placement,
pins, pin order, outline, clock tree and all twenty metal and via layers,
with no cell added, removed or moved and no net rerouted; the resized
cells are the swaps (7,680 and 3,526).

6 Before and after
==================

Release 1.1's figures are those of section 2 and of its record (release
1.1 record, sections 5 to 7); release 1.2's are those of the recording
runs of section 5, of the power-only runs at TT (``mpic_tile_lp_tt``,
``mpic_top_lp_tt``), and of ``make lp-checks`` on the same build. The
whole block counts the top's own cells and sixteen tiles.

Leakage and power
-----------------

===============================  ============  ============  ========
figure                           release 1.1   release 1.2   change
===============================  ============  ============  ========
tile leakage, SS                 0.3352 mW     0.2489 mW     -25.7%
top leakage, own cells, SS       0.3682 mW     0.0895 mW     -75.7%
block leakage, SS                5.732 mW      4.072 mW      -29.0%
tile leakage, TT                 0.0420 mW     0.0302 mW     -28.1%
top leakage, own cells, TT       0.0548 mW     0.0100 mW     -81.8%
block leakage, TT                0.727 mW      0.492 mW      -32.3%
tile total power, TT             4.547 mW      4.486 mW      -1.3%
top total power, own cells, TT   2.305 mW      2.214 mW      -3.9%
block total power, TT            75.05 mW      73.98 mW      -1.4%
tile total power, SS             4.029 mW      3.862 mW      -4.2%
===============================  ============  ============  ========

Total power at TT is lower than release 1.1's at each level and for the
block. The top's power-only run at TT counted the tiles at the tile's own
run of section 5 (61.78 mW in ``macro_power_mw``), so its own cells'
figure is its ``power_mw`` less that. The two power-only runs at TT were
made on the build of section 4, which equals the one of section 7 byte for
byte, while the top's run of the ``make signoff`` call of section 7 was
going on (22:27 to 22:55).

By class, release 1.2's leakage at SS is 34.3% SLVT, 54.6% LVT and 11.1%
RVT in the tile (85.43, 135.92 and 27.58 uW; 1,701, 11,339 and 15,132
logic cells), and 30.5%, 38.6% and 30.8% at the top (27.33, 34.60 and
27.61 uW; 247, 1,370 and 12,288 cells).

The aim of 40% less leakage at SS, 100 C is met at the top and missed at
the tile and for the whole block, which the tile's sixteen instances
set. The best figure under the rule is the tile's 25.7%; what limits it is
slack (section 4: 976 candidates already under the 15 ps floor, 5,766
steps that break it alone, 6,562 after earlier swaps, 44 that would cost a
near-failing endpoint slack, 95 taken back in later checks), then the
stage's hold guard (537 swaps taken back); transition and the flop hold
rule limit nothing.

Timing
------

==========================  ==============  ==============
worst slack                 release 1.1     release 1.2
==========================  ==============  ==============
tile setup, SS              +10.9 ps        +12.1 ps
tile hold, FF               +10.0 ps        +10.0 ps
top setup, SS               +35.3 ps        +15.0 ps
top hold, FF                +6.6 ps         +6.6 ps
flat setup, func SS         +6.8 ps         +6.8 ps
flat hold, func FF          +6.7 ps         +6.7 ps
==========================  ==============  ==============

The flat run (``make lp-checks``) is clean in both modes at SS and FF.
Its clock figures are release 1.1's: ``clk`` insertion 456.6 ps and skew
61.8 ps at SS, 281.7 ps and 40.2 ps at FF, for all 57,826 registers. The
tile's setup figure rose by 1.2 ps, since a higher-threshold cell loads
its input net less than the release's.

Threshold shares (``make lp-checks``): the tile's SLVT cells fell from
9.6% to 6.0%, the top's from 20.7% to 1.8%. Both are under the 32% limit
as before.

7 Release
=========

``make signoff`` was run as one call in a fresh clone of commit c305b18
beside the locked files, with ``build/`` a link to an empty folder. It
ended with exit status 0 after 7,223 s; the memory in use, sampled every
20 s, peaked at 31885 MB. Nothing else ran during it but the two
power-only runs at TT of section 6, from 22:27 to 22:55. Its lines:

.. code-block:: text

   PASS: 15 release files equal their recorded sums
   SIGNOFF OPEN mpic_tile_lp: 28 passed; open: goals
           fail leakage_power_mw: 0.24893 (at most 0.2011) [open]
   PASS: build/handoff_lp/mpic_tile/MANIFEST.txt
   PASS: build/handoff_lp/mpic_top/MANIFEST.txt
   (16 hand-off read-backs, SLVT share 6.0% and 1.8%, utilisation 62.7%,
    four-state, 4 and 68 chains, flat timing: every line PASS)
   OPEN  levels       mpic_tile: report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN mpic_top_lp: 30 passed; open: levels

The netlists and DEFs of both release 1.2 levels equal those of section
4's build. ``signoff run --release`` was not run on either configuration:
the session's time ran out, and the release bars cannot pass while the
tile's leakage goal is open.
