..
   ===========================================================================
   release_1_3.rst        release 1.3, the tile implemented again for leakage
   ===========================================================================

###########################################
Release 1.3
###########################################

1 Change
========

Release 1.3 places and routes the tile again from release 1.1's RTL, with
leakage as an objective at each step, so that each path is built from the
highest threshold that meets its timing (plan, section 11). The top is
release 1.2's top, with the new tile's views, GDS and run behind its
sixteen instances. Function, ports, registers, clocks, latency,
throughput and the die stay as they are. The flow is ``eco/tile_1_3.mk``
with the tile's settings for the release in ``flow/mpic_tile_1_3``; the
stage scripts are the release's own (``flow/lib``), each step that chooses
thresholds replaced by a procedure of the settings.

2 Constraints from releases 1.1 and 1.2
=======================================

The flow's SDC (``constraints/mpic_tile_1_3_func.sdc``) is the tile's
budgets, which the sign-off reads, with three generated files beside them
(``make tile-1-3-constraints``, committed):

``loads.sdc`` (design review, L3)
  Each output carries the largest load of its net over the sixteen tile
  instances of release 1.2's top, by the flow's extraction and the
  sign-off's (``scripts/tile_output_loads.tcl``): 3.1 to 5.6 fF on the
  scan outputs, 12.5 to 21.1 fF on the result outputs. Every output's edge is
  held to 288 ps.

``ports.sdc`` (L4)
  Each port's delay, from release 1.1's routed tile at SS (setup) and FF
  (hold) under those loads (``scripts/port_arcs_derive.tcl``), counted
  from the mean register clock arrival as the budgets are. With its mean
  clock arrival where release 1.1's is, a tile that meets them has port
  arcs no worse than release 1.1's. At inputs they stand beside the
  budgets; at outputs they take the budgets' place in the flow, since
  under the top's loads release 1.1's own outputs miss the budget (which
  the sign-off judges at 4 fF) by up to 32 ps. Counted from the mean
  arrival, the SS setup figure and the FF hold figure bind at their own
  corners: under them release 1.1 has a worst setup of -2.9 ps at SS and a
  worst hold of -2.2 ps at FF (the register nearest the mean differs
  between the timer's sessions), and both are met with room at the other
  corner.

``floor.sdc`` (L6)
  Each register's setup uncertainty is the clock's 27 ps plus its floor:
  15 ps, or release 1.1's slack at the same register under the two files
  above where that was lower (``scripts/endpoint_slack.tcl``; registers
  pair by name). 312 of 3,609 registers and clock gates have a floor
  under 15 ps. 230 of them have one under 0.5 ps, all ends of port
  paths whose release 1.1 slack is 0 by the construction of
  ``ports.sdc`` (-2.9 to +0.5 ps as read, taken as 0): 161 load-bus and
  65 broadcast registers, the reset register, two clock gates that stall
  enables, and the result register that scan_in[3] reaches. The other 82
  are release 1.1's own near-critical registers (20 in the solver's
  right-hand sides, 10 range registers, 8 residual products, 7 lane
  products and others). The register that the port
  delays count from keeps 27 ps, since output delays take their capture
  edge there.

On the build of commit f11fd6c, ``make tile-1-3-constraints`` wrote the
three files above and the flow's tables in ``flow/mpic_tile_1_3``
(``output_drivers.tsv``, ``port_registers.tsv``, ``scan_chains.tsv``,
``port_paths.tsv``) again from the rebuilt releases 1.1 and 1.2: each
equal, byte for byte, to its committed copy.

Release 1.1's output drivers (``flow/mpic_tile_1_3/output_drivers.tsv``,
from its netlist: 44 INVx1 LVT, 20 INVx1 SLVT, 3 BUFx3 LVT and 1 BUFx2
LVT) stand on the same outputs and keep their cells through every
repair, the power recovery and the swap stage: an output's arcs are
tables over its load, and only the same driver keeps the late arc from
growing at light loads and the early arc from shrinking at heavy ones.
Under the top's loads they give at most 241 ps of edge at SS in release
1.1's layout.

3 Estimate and trials
=====================

This section was written before the tile was first routed. Every figure
in it comes from placed trials of the flow, timed at SS on placement
estimates with the flow's constraints of section 2 (floors included),
and leakage at SS, 100 C read from the kit's Liberty for each cell
(``scripts/slack_by_class.tcl``, with ``scripts/vt_table.py``'s table).
The trials were run one after another, each with the fix that the one
before showed; none was a sweep of settings.

3.1 Synthesis price
-------------------

Synthesis counts the leakiest twin of a cell as larger than its area by a
price (``SYNTH_LEAK_PRICE``; releases 1.0 to 1.2 used 0.08). At SS the
kit's twins step by about 6.3 times from LVT to SLVT and 6.7 times from
RVT to LVT (geometric mean over 202 cells), while a step up in drive
strength about doubles a cell's leakage. A price of 10 was taken first,
the least at which a step up in threshold is worth a doubling of size at
both steps, so that each cone would take the highest threshold meeting
its required time.

===================================  ===============  ===============
figure                               price 10         price 1
===================================  ===============  ===============
cells after synthesis                32,424           27,571
cell area after synthesis            4,488 um2        3,895 um2
SLVT / LVT / RVT at the floorplan    161 / 4,983 /    528 / 10,739 /
                                     27,280           16,304
placed: cells                        32,893           28,981
placed: SLVT / LVT / RVT             47 / 20,650 /    319 / 19,224 /
                                     12,196           9,438
placed: utilisation                  71.2%            64.1%
placed: leakage at SS                364.3 uW         352.4 uW
===================================  ===============  ===============

(Release 1.0's synthesis at 0.08: 25,725 cells, 3,654 um2, SLVT 4,831,
LVT 9,323, RVT 11,571.) Read by class, the trial at 10 shows the price
buying area without keeping the thresholds: synthesis grew by 23% and
left 84% of the cells in RVT, and the placement repairs then moved 15,000
of them to LVT to meet the clock, so that the placed tile leaked more
than release 1.1's routed one (335.2 uW) and filled 71.2% of the core,
above the 70% that the utilisation check allows. Its critical lane paths
were RVT cells that synthesis had upsized instead of stepping down a
threshold. At a price of 1 an SLVT cell counts twice its area, LVT
against RVT about a sixth more: synthesis keeps its area within 7% of
release 1.0's and cuts SLVT by 89%, and the price leaves the
LVT-to-RVT choice to the layout, where the wires are known. The price is
1 (``R13_LEAK_PRICE`` in ``eco/tile_1_3.mk``).

3.2 Layout repairs
------------------

The trial at price 1 still moved 9,400 cells from RVT to LVT in
placement, for a worst miss of about 60 ps. Two reasons were read from
it:

- the timing-driven global placement sizes cells on its rough estimate
  of the wires and of the clock, and took most of them; it now keeps each
  cell's threshold (``set_opt_config -keep_sizing_vt``) and sizes within
  it;
- a setup repair free to choose takes thresholds first, since a step
  costs no area: on the stitched placement of that trial (leakage
  267.0 uW, worst -51.7 ps), the plain repair reached +8.5 ps at
  359.3 uW with 8,900 cells moved to LVT, where a first round that sizes
  and buffers within each cell's threshold (``-limit_sizing_leakage 3``)
  came to -3.5 ps at 278.1 uW, and a second round on the failing paths
  alone with LVT allowed (``-few_cells``) to +6.0 ps at 279.8 uW.

Every setup repair of the flow now runs these two rounds, then one with
SLVT allowed on the paths that still miss. Hold cells are RVT where the
path's setup allows; on the port paths, and where RVT cannot serve, LVT.
The router's power recovery (``repair_timing -recover_power 100``) was
tried on the placed trial and changed no cell: it took back its one
step, which cost slack. It runs after routing as the plan asks, and the
record gives what it does there.

3.3 Clock tree and ports
------------------------

Over the placed trials the tree builder, with release 1.1's settings,
built trees 16 to 24 ps later on average at SS than release 1.1's, with
about twice the buffers behind the clock gates (382 clock buffers against
215), also with the registers and clock gates held at release 1.1's
places. The port arcs count from the clk pin and include the tree, so
the tile now takes release 1.1's tree again: the registers and clock
gates start at release 1.1's places and hold there through global
placement, and the tree stage builds release 1.1's 215 buffers at their
places, gives its 126 clock gates their cells, and connects every clock
net's pins as release 1.1 did (``flow/mpic_tile_1_3/clock.tcl``). On
placement estimates the copied tree times the path to
``u_update.u_result.g_group[0].bank[6]`` at 207.6 ps, as release 1.1's
tree does on the same estimates; its mean latency read 192.3 ps at SS
before the stage's repairs (release 1.1, extracted: 182.3 ps; release
1.1 reads about 9 ps later on estimates than extracted).

Three faults of the port constraints showed in trials after the tree:
delays counted from the clk pin's own edge make the SS setup figure bind
at FF and the FF hold figure at SS (release 1.1 itself misses them by 29
and 57 ps there), so they now count from the mean register arrival;
RVT hold cells on the port paths broke setup by 95 ps; and the tile's
hold margin of 4 ps put one hold cell more than release 1.1 on port
paths, whose hold limit is release 1.1's own arc.

3.4 Placed trial
----------------

The flow as committed with this record, placed (``make
tile-1-3-place``), before the tree:

.. code-block:: text

   cells 29,742 (3,483 flops, 126 clock gates), utilisation 65.7%
   SLVT 239 (0.8%), LVT 13,681 (46.0%), RVT 15,822 (53.2%)
   worst setup -6.6 ps at SS (floors in), -2.0 ps in the stage's report

   class kind             cells         uW
   SLVT  logic              239      20.96
   LVT   clock network      124       7.91
   LVT   flops              560      25.84
   LVT   logic            12997     186.87
   RVT   clock network        2       0.01
   RVT   flops             2923      11.30
   RVT   logic            12897      25.91
   all                              278.80

   logic cells by the worst setup slack at their outputs (ps): count, uW
   class      < 0      0-15        15-30        30-60       60-120    >= 120
   SLVT     7 0.69  126 11.71    91  8.10    15  0.46     0 0.00    0 0.00
   LVT     39 0.52 2110 31.68  5324 78.63  4270 60.26  1062 13.72  192 2.05
   RVT      4 0.01  440  1.01  1870  3.99  3262  6.72  2624 4.91 4697 9.27

The clock network here counts the clock gates alone, in release 1.1's
cells; the tree is not yet built. The port registers and clock gates (417,
``flow/mpic_tile_1_3/port_registers.tsv``) have release 1.1's cells: an
earlier trial that left them to synthesis leaked 266.6 uW placed, and
its broadcast registers in SDFHx1 RVT asked 14 ps more setup time at SS
than release 1.1's cells.

After the tree stage of the same flow (release 1.1's tree, the hold
repair's three rounds: 40 RVT and 490 LVT hold cells), the worst setup at
SS on placement estimates is -34.3 ps, and every path that misses is a
port path: 13 result outputs (to -19.8 ps), the load bus and broadcast
inputs (to -21.9 ps), one parameter output and two scan outputs (to
-34.3 ps, where the chain's last register is not release 1.1's). Hold at
FF is met (-0.0 ps on the port paths, which have no margin). The tree's
mean latency is 186.0 ps at SS and 111.5 ps at FF (release 1.1: 182.3
and 109.7), its spread 13.6 and 10.0 ps (14.9 and 11.7).

3.5 Expected leakage
--------------------

From the placed trial's 278.8 uW at SS:

- release 1.1's tree adds its 215 LVT buffers, about 8 uW (release
  1.1's clock network is 15.9 uW with its gates, which the trial counts
  already at 7.9 uW);
- the hold cells and the repairs after the tree add about 13 uW: the
  tree stage adds about 530 hold cells, 490 of them LVT (6.5 uW), and
  moves about 700 more cells to LVT;
- the swap stage takes back slack above the floor. In release 1.2 it
  moved 42% of the tile's LVT logic cells to RVT on a layout closed for
  speed. Here 5,524 LVT logic cells (76 uW) have 30 ps or more at
  placement and 5,324 (79 uW) 15 to 30 ps. If it moves those with 30 ps
  and a third of the others, about 7,300 cells at 12 nW saved each, the
  cut is about 85 uW, and about 65 uW if routing takes 5 ps more from
  them.

The expected figure after routing and recovery is therefore about 215
to 235 uW at SS, 30 to 36% below release 1.1's 335.2 uW: release 1.3 is
expected to come nearer the aim than release 1.2 (0.2489 mW, 25.7%) and
to miss the goal of at most 201.1 uW by some 15 to 35 uW. What bounds it
is the lane paths' LVT cells with under 30 ps (7,434 cells, 110 uW at
placement), the LVT flops (560, 26 uW), which synthesis chose for the
solver's register-to-register paths, and release 1.1's port registers,
clock gates, output drivers and clock tree, which the tile keeps for its
interface.

The port paths that miss setup after the tree are expected to stay at
about -20 ps against release 1.1's arcs: their hold at FF is release
1.1's own limit, and each hold cell that FF needs costs two to three
times its delay at SS. Where they stay, the plan lets the top's own cells
on those paths go back down a threshold step (plan, section 11); the
record lists each one.

4 The tile after the estimate
=============================

The first routed trials of the flow of section 3 showed the port paths
as the tile's binding limit: hundreds of them missed release 1.1's setup
arc by 20 to 35 ps while their hold held release 1.1's arc, each hold
cell that FF needs costing two to three times its delay at SS. The flow
was changed as below, one step a trial, each read from the trial's paths
(setup and hold on the flow's constraints at SS and FF, and the timing of
release 1.1's own routed tile under the same constraints):

- Port delays count from a fixed register, the one nearest the mean in
  release 1.1 (``u_resid.u_prod.g_group[1].bank[68]``), which stands at
  its place under release 1.1's tree in release 1.3. Counted from the
  register nearest the mean of each layout, the reference changed between
  sessions, and release 1.1 itself read -2.9 ps of setup and -2.2 ps of
  hold under its own arcs; with the fixed register it reads 0.0 ps at
  both.
- The scan chains take release 1.1's flops in release 1.1's order
  (``flow/mpic_tile_1_3/scan_chains.tsv``), so that the chains' first and
  last flops, whose paths to the scan ports are port arcs, are release
  1.1's; stitched by location over release 1.1's places, a chain ended on
  another flop and its scan output missed the budget by 26 ps.
- The port paths with one end inside the tile take release 1.1's buffers
  and inverters, with their cells and places (299 of 301 ports; stall and
  scan_en, which fan out, are left to the flow), and keep them
  (``flow/mpic_tile_1_3/port_paths.tsv``). The registers and clock gates
  at their ends already have release 1.1's cells and places, and the tree
  is release 1.1's; on the routed tile a copied load-bus path then reads
  within 2 ps of release 1.1's at SS and FF.
- The clock tree's seven root nets take release 1.1's non-default rule
  (twice the width and spacing); without it the copied tree read 3.2 ps
  later at SS on average.
- The hold repair mends the port paths on the routed tile only, once, and
  pads only those that miss release 1.1's hold arc by more than 4 ps: a
  hold cell costs 20 to 30 ps of setup at SS, and trials that padded
  every miss, or those beyond 1 or 2 ps, added 175, 147 and 55 hold cells
  to the copied port paths, whose setup then missed by up to 28 ps.
- The setup repairs close every end within reach, not only the worst
  (``-close_reachable``), since port paths whose setup cannot hold
  release 1.1's arc without breaking its hold arc stay behind.

A trial of the synthesis price at 4, with the repairs of this section,
was read at placement: synthesis left 23,311 of its 29,848 cells in RVT
(6,402 LVT), but the placement repair moved 6,100 cells to LVT to meet
the floors, the placed leakage was 264.2 uW (5% below price 1's
278.8 uW) and the core 69.6% full before the tree, whose stage adds about
2 points, against the 70% that the utilisation check allows. The price
stayed at 1.

5 The tile
==========

``make release-1-3`` builds the tile (``eco/tile_1_3.mk``): synthesis at
price 1, the layout stages of sections 3 and 4 to the routed and
extracted level (``build/mpic_tile_1_3``), the sign-off's extraction of
it (``signoff/mpic_tile_1_3_pre.toml``, ``--only parasitics``), release
1.2's swap stage with its rules and exclusions as the last step, then the
final stage, GDS and views at SS, TT and FF (``build/mpic_tile_1_3_lp``).
Outline, pins and pin order, grid and taps are release 1.1's; the LEF
abstract equals release 1.1's from its MACRO statement on
(``make check-tile-1-3-abstract``: PASS, 2,490 lines).

The routed tile (``runs/mpic_tile_1_3.png``, ``make
runs/mpic_tile_1_3.png``):

.. image:: mpic_tile_1_3.png

5.1 Sign-off
------------

``signoff run signoff/mpic_tile_1_3.toml --record`` on the build of
commit f2e2233, alone on the machine but for the flow's runs of release
1.2 and the top (1,165 s of checks):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  frozen       3 of 3 items passed
   PASS  slack        30 of 30 items passed
   PASS  equiv        5 of 5 items passed
   PASS  bench        14 of 14 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS mpic_tile_1_3: 28 passed; not applicable: macros, antenna,
                rebuilt, levels, faults, record
   figures: synth_cells=27514 cell_area_um2=4507.6 power_mw=3.8247
            setup_slack_ns=0.014266 hold_slack_ns=0.009909

The ``[frozen]`` table holds pins, pin order and outline against release
1.1's final DEF. Its one goal, ``leakage_power_mw`` at most 0.2011, holds:

.. code-block:: text

   class  kind                 cells         uW   share
   SLVT   logic                  227      13.69    7.7%
   LVT    clock network          339      15.88    8.9%
   LVT    flops                  559      25.31   14.3%
   LVT    logic                 9479      87.42   49.2%
   RVT    clock network            2       0.01    0.0%
   RVT    flops                 2924      11.99    6.8%
   RVT    logic                16787      23.20   13.1%
   SLVT   logic cells            227      13.69    7.7%
   LVT    logic cells          10377     128.61   72.5%
   RVT    logic cells          19713      35.20   19.8%
   total                      111083     177.49

(From the run's ``power/instances.tsv`` and the tile's DEF,
``scripts/leakage_breakdown.py``; filler and tap rows, which leak
nothing, left out.) Leakage at SS, 100 C is 0.1775 mW, 47.0% below
release 1.1's 0.3352 mW and 28.7% below release 1.2's 0.2489 mW: the aim
of 40% is met at the tile. The tile has 30,317 logic cells (the DEF's
cells less fillers and taps), 0.7% of them SLVT (``make check-vt-share``),
and fills 66.8% of its core (``make check-utilisation``).

The estimate of section 3.5 (215 to 235 uW) was made with each cell's
leakage from the Liberty's stateless value, the largest over its input
states; the sign-off's power check reads each cell in the states that the
bench leaves it in, and reads the same cells lower. The estimate was
therefore pessimistic by about a fifth; its basis holds for the
comparison between trials, not for the figure.

5.2 Swap stage
--------------

On the routed tile, with the sign-off's and the flow's extraction and, in
the functional mode, release 1.3's port delays and loads:

.. code-block:: text

   candidates: 29752 logic cells
   kept by rule: clock_gate 126, clock_tree 215, held_port_tree 156,
                 port_driver 68, tie 2
   search rejected: setup_alone 5777, setup 2516, slack_in_release 1882,
                    endpoint 36
   taken back at FF: path_neighbour 56, clock_load 21; at SS: setup 1
   swaps kept: LVT to RVT 3487, SLVT to LVT 22, SLVT to RVT 1; all 3510

The router's power recovery before it (``repair_timing -recover_power
100``, the output drivers kept) changed 0 to 19 cells in the trials.

5.3 Timing and interface
------------------------

Setup +14.3 ps at SS and hold +9.9 ps at FF in the sign-off (release 1.1:
+10.9 and +10.0 ps). The clock tree is release 1.1's, buffer for buffer:

.. code-block:: text

   mean latency  SS 182.3 -> 182.2 ps   FF 109.7 -> 109.7 ps   (limit 10)
   skew          SS  14.9 ->  13.5 ps   FF  11.8 ->  11.0 ps   (limit +5)
   port registers and port clock gates, 417: SS 4 beyond 2 ps (worst
   -2.04 ps, u_input.u_shadow.g_group[2].bank[129]), FF none

The port arc check (``make check-tile-1-3-arcs``) compares every table
point of every port arc at SS and FF with release 1.1's and fails: 15
groups of ports at SS and 10 at FF are worse than release 1.1's by more
than 2 ps at some point. The largest losses lie at the tables' far
corners (data or clock edges of 318 to 320 ps):

.. code-block:: text

   SS  bc_damp setup +12.2  bc_gain hold +13.2  bc_op setup +17.5
       bc_op hold +6.1  load_data hold +6.1  scan_in hold +11.8
       res_data early -7.5 (faster), late +3.0  scan_out late +5.3
   FF  bc_damp setup +8.7 (at 0, 10 ps edges)  bc_op setup +8.6 (at 20,
       10)  res_data early -3.9 (at 10 ps, 5.76 fF)  scan_out late +9.3

The port paths are release 1.1's cells at release 1.1's places, but the
router lays their long wires otherwise (the broadcast inputs cross 78 um
of the tile), and bc_op's paths pass a gate that synthesis builds anew.
What the top sees of these arcs is judged by the top's sign-off and the
flat run (section 6).

5.4 Setup floor (L6)
--------------------

``runs/release_1_3_floor.tsv`` (``scripts/floor_table.py``) lists every
endpoint under 15 ps in release 1.3, with its release 1.1 and release 1.3
slack at SS under the flow's constraints: 335 endpoints, 123 of them
under their floor. 94 of those are port paths (45 load-bus and 38
broadcast registers, 7 result and 3 scan outputs, the reset register),
which section 5.3 covers. The other 29 are the solver's: 14 registers of
the first sub-stage's input, 10 right-hand side and diagonal registers,
2 lane products, a scale input register and the reciprocal input's clock
gate, up to 3.7 ps under their floor; and the register that the port
delays count from (9.5 ps against 15), whose floor the flow's
constraints leave out (section 2).

6 The top
=========

The top is release 1.2's: its netlist, placement, wires and own cells,
with release 1.3's tile views and GDS behind its sixteen instances and
its GDS merged again (``make top-1-3-gds top-1-3-views``). Against the
new tile's views its worst setup at SS was -6.8 ps (flow's extraction)
and -6.2 ps (the sign-off's, on the top's wires, which releases 1.1 and
1.2 share), on paths from the top's broadcast and load registers into
tile inputs whose setup arcs grew (section 5.3). The plan's remedy was
taken: ``flow/lib/top_downstep.tcl`` steps the slowest top cell on the
worst path back down a threshold, in place, until every endpoint has
2 ps in both extractions. It stepped three cells, each a buffer that
release 1.2 had left in RVT:

.. code-block:: text

   instance      before               after                endpoint                   slack before
   rebuffer897   BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_L    u_tile_1/bc_damp[7]        -6.77 ps
   rebuffer1638  BUFx3_ASAP7_75t_R    BUFx3_ASAP7_75t_L    u_tile_14/load_data[134]   -1.53 ps
   rebuffer2560  BUFx2_ASAP7_75t_R    BUFx2_ASAP7_75t_L    u_tile_15/bc_damp[15]      -0.00 ps

After them the worst setup is +9.5 ps (sign-off's extraction) and +9.5 ps
(flow's). No other top cell changed; the goal on resized cells is
release 1.2's 3,526 plus these 3 (``signoff/mpic_top_1_3.toml``). A first
sign-off run of the top before the steps gave ``slack`` 41 of 42 (setup
-5.8 ps at ``u_tile_1/bc_damp[7]``, 4 endpoints) and was stopped.

Each tile output's worst edge at the top (L3), over the sixteen
instances, on the sign-off's extraction of the top's wires
(``runs/release_1_3_output_edges.txt``, ``make r13-output-edges``): the
worst is ``res_data[6]`` at 254.5 ps in release 1.2 and 254.1 ps in
release 1.3, against the 320 ps limit and the flow's 288 ps. No output's
edge is more than 0.5 ps slower than in release 1.2, and some are up to
6.4 ps faster: the drivers are release 1.1's cells at release 1.1's
places.

7 Sign-off of the levels and the figures
========================================

7.1 Runs
--------

On the build of commit 3aae50a (``make release-1-3``, then
``make top-1-3-gds top-1-3-views``), one run at a time but for the
flow's own checks and the power-only runs beside them:

- ``signoff run signoff/mpic_tile_1_3.toml --record`` (on the build
  before ``make top-1-3-gds`` rebuilt the tile, with the same swaps and
  figures): SIGNOFF PASS, 28 checks, 1,165 s (section 5.1).
- ``signoff run signoff/mpic_top_1_3.toml --record``: SIGNOFF FAIL, 29
  passed, failed ``levels`` alone: the tile's GDS had been written again
  by the rebuild, and no run of the tile had judged that file. Every other
  check passed: ``slack`` 42 of 42 (setup +9.9 ps at SS, hold +6.6 ps at
  FF), ``electrical`` 13 of 13, ``frozen`` 26 of 26 against release 1.1's
  final top DEF with all twenty metal and via layers, ``drc`` 3 of 3, and
  ``goals`` 10 of 10: 0 cells added, removed or moved, 0 nets rerouted,
  3,526 cells resized (at most 3,529), leakage 0.0896 mW (at most
  0.2209).
- ``signoff run signoff/mpic_tile_1_3.toml`` again on the rebuilt tile:
  SIGNOFF PASS, 29 checks, ``record`` 17 of 17 (every figure equal to the
  recording run's), 1,058 s.
- ``signoff run signoff/mpic_top_1_3.toml --only levels`` with its own
  ``--out``: ``levels`` 1 of 1 passed, reading the tile's new run.
- ``signoff run signoff/mpic_top_1_3.toml`` whole: 30 checks passed,
  ``levels`` and ``goals`` among them, and ``record`` failed 20 of 21:
  the recording run had written ``power_mw`` as 1.8594 mW, the top's own
  cells alone, since the tile's run that it reads did not match the tile's
  GDS then; with the tile's run it is 63.055 mW, the tiles' 3.825 mW each
  included.
- ``signoff run signoff/mpic_top_1_3.toml --record`` again, on the build
  of commit f11fd6c, reading the tile's whole run above (whose report
  names the same tile GDS, by its sum): **SIGNOFF PASS**, 30 checks
  passed, ``levels`` and ``goals`` among them, 1,270 s, at most 14.9 GB
  resident. It wrote the top's 19 figures again; only ``power_mw``
  changed, from 1.8594 to 63.055 mW.

7.2 Leakage and power
---------------------

The whole block's figure is the top's own cells plus sixteen times the
tile's. Releases 1.1 and 1.2 are those of the release 1.2 record
(sections 2 and 6, power-only runs at SS and TT); release 1.3's come from
the sign-off runs at SS above and the power-only runs of
``signoff/mpic_tile_1_3_tt.toml`` and ``mpic_top_1_3_tt.toml`` (each
with ``--only power`` and its own ``--out``). The top's own figures are
the sums over its own cells in the run's ``power/instances.tsv``; the
run's ``power_mw`` of 63.055 mW counts each tile at the 3.825 mW of the
tile's own run, which is at SS.

=============================  =========  =========  ==========================
figure                         1.1        1.2        1.3
=============================  =========  =========  ==========================
tile leakage, SS               0.3352 mW  0.2489 mW  0.1775 mW (-47.0%)
top's own leakage, SS          0.3682 mW  0.0895 mW  0.0896 mW (-75.7%)
block leakage, SS              5.732 mW   4.072 mW   2.930 mW (-48.9%)
tile leakage, TT               0.0420 mW  0.0302 mW  0.0180 mW (-57.0%)
top's own leakage, TT          0.0548 mW  0.0100 mW  0.0100 mW (-81.8%)
block leakage, TT              0.727 mW   0.492 mW   0.298 mW (-59.0%)
tile total power, TT           4.547 mW   4.486 mW   4.584 mW (+0.8%)
top's own total power, TT      2.305 mW   2.214 mW   2.222 mW (-3.6%)
block total power, TT          75.05 mW   73.98 mW   75.57 mW (+0.7%)
tile total power, SS           4.029 mW   3.862 mW   3.825 mW
=============================  =========  =========  ==========================

The aim of 40% less leakage at SS, 100 C is met at the tile (47.0%), at
the top (75.7%) and for the whole block (48.9%). Total power at TT is
held at the top's own cells but **not** at the tile nor for the block
(75.57 mW against 75.05 mW): the tile takes 4.584 mW against release
1.1's 4.547 mW
(internal 2.528 mW, switching 2.037 mW, leakage 0.018 mW). The tile
placed and routed again has 6.5% more cell area than release 1.1's
(4,507.6 against 4,232.5 um2) and 4.9% more wire (145,320 against
138,552 um), which the leakage-limited repairs bought in place of
threshold steps (section 3.2); the switching and internal power at TT
outgrow the 0.024 mW of leakage saved there.

By class of cell (``make r13-power-by-class``, from the power-only runs
at TT of release 1.1's tile and release 1.3's on the level-by-level
build, whose DEFs and netlists the release build of section 8 equals;
``runs/release_1_3_power_by_class.tsv``):

==============================  ===============  ====================  ===========
class                           cells, 1.1, 1.3  power (uW), 1.1, 1.3  change (uW)
==============================  ===============  ====================  ===========
registers                       3,483, 3,483     1,324.1, 1,301.7      -22.4
clock gates                     126, 126         258.9, 261.6          +2.7
clock tree buffers              215, 215         928.4, 931.0          +2.7
repair buffers (rebuffer*)      666, 858         120.8, 180.0          +59.2
hold, port-path, input buffers  907, 861         37.4, 30.2            -7.3
logic and inverters             22,777, 24,776   1,877.1, 1,879.3      +2.2
total                           28,174, 30,319   4,546.7, 4,583.8      +37.0
==============================  ===============  ====================  ===========

The whole excess, and more, is in the setup repair's buffers: 192 more
of them (858 against 666), each drawing more (0.210 against 0.181 uW),
take 59.2 uW more. The 1,999 further logic cells and inverters, from the
leakage-priced synthesis and the repairs that upsize within a threshold,
draw 24.5 uW more dynamic power and save 22.3 uW of leakage, about even;
the registers draw 22.4 uW less, their outputs driving the smaller inputs
of higher-threshold cells. The miss at TT is therefore set by how many
buffers the repairs inserted to meet the setup floor (section 5.4) with
RVT and LVT cells, where release 1.1 met its slack with SLVT cells and
fewer buffers. No build was made to trade those buffers against
threshold steps; the miss stays open.

7.3 Tile against the earlier tiles
----------------------------------

=================================  ==============  ==============  ==============
figure                             1.1             1.2             1.3
=================================  ==============  ==============  ==============
setup at SS, hold at FF (ps)       +10.9 / +10.0   +12.1 / +10.0   +14.3 / +9.9
logic cells SLVT / LVT / RVT       2,698 / 17,296  1,701 / 11,339  227 / 10,377
                                   / 8,178         / 15,132        / 19,713
leakage SLVT / LVT / RVT (uW)      127.8 / 188.5   85.4 / 135.9    13.7 / 128.6
                                   / 18.9          / 27.6          / 35.2
clock latency, mean, SS and FF     182.3, 109.7    as 1.1          182.2, 109.7
=================================  ==============  ==============  ==============

8 Release
=========

``make signoff`` was run as one call in a fresh clone of commit 4473528
beside the locked files, with ``build/`` a link to an empty folder and
nothing else running. It rebuilt releases 1.0 to 1.3 from the committed
files and ended after 4,339 s with make's status 2: the recipe counted
one of its seven steps failed, the side step of the hand-off read-back
and the tile's interface checks, whose misses are the ones listed in
sections 5.3 and 7 (port arcs and clock arrivals, L4; the read-back of
the tile's shift mode at SS). The memory in use, sampled every 20 s,
peaked at 28,561 MB; no one process held more than 14.4 GB. Its lines:

.. code-block:: text

   PASS: 21 release files equal their recorded sums
   SIGNOFF PASS mpic_tile_1_3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   FAIL: mpic_tile shift SS: setup cells differs by 2.5220 ps, outside -1.5000 to 1.5000 ps
   FAIL: mpic_tile read-back missed in 1 runs
   (15 other hand-off read-backs, both manifests, SLVT share 0.7% and
    1.8%, utilisation 66.8%, four-state, 4 and 68 chains, flat timing in
    func and shift at SS and FF: every line PASS)
   PASS: build/mpic_tile_1_3_lp/views/mpic_tile.lef equals build/mpic_tile_eco/views/mpic_tile.lef from MACRO on (2490 lines)
   FAIL: 15 groups worse than 2.0 ps in 1204 arcs
   FAIL: 10 groups worse than 2.0 ps in 1204 arcs
   FAIL: 1 of 3 clock figures beyond their limits
   PASS: latency, skew and port register arrivals within their limits
   SIGNOFF PASS mpic_top_1_3: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff: 1 of 7 steps failed

Both levels' ``record`` checks passed (17 of 17 and 21 of 21): every
recorded figure of section 7 came out equal. The netlists and DEFs of
both release 1.3 levels, and the flat timing reports, equal those of the
level-by-level build; the tile's GDS differs only in the date stamps of
its library and structure headers (229 records).

Both levels passed, so each configuration was then run with
``--release`` on the same clone and build, one after the other:

.. code-block:: text

   signoff run signoff/mpic_tile_1_3.toml --release --out build/signoff/mpic_tile_1_3   (1,275 s)
   SIGNOFF PASS mpic_tile_1_3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   signoff run signoff/mpic_top_1_3.toml --release --out build/signoff/mpic_top_1_3     (1,694 s)
   SIGNOFF PASS mpic_top_1_3: 31 passed; not applicable: antenna, rebuilt, faults

Figures of the release runs: tile setup +14.3 ps at SS, hold +9.9 ps at
FF, leakage 0.1775 mW at SS, 30,319 placed cells; top setup +9.9 ps,
hold +6.6 ps, leakage of its own cells 0.0896 mW, 3,526 cells resized
and none added, removed or moved, 447,304 cells over all levels.

``.ci/run`` in another fresh clone of commit 4473528, with an empty
``HOME``, after both release runs had ended: 10 passed, 0 failed, 842 s.
