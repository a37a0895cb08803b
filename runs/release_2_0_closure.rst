..
   ===========================================================================
   release_2_0_closure.rst  release 2.0, closure of the six-lane derivative
   ===========================================================================

###########################################
Release 2.0, closure
###########################################

1 Scope
=======

The first pass (``runs/release_2_0.rst``, build of commit 0b6dc6c) left
four classes of failure: the top's ``pix_valid`` path into a loader clock
gate, the top's IR drop, the tile's leakage goal and the recorded rows.
Closure keeps the outline, the core of 1,087 sites by 462 rows, the
channels and the pin edges, which the top's locked limits now hold as a
goal on ``die_area_um2`` (at most 166,704 um2). It changed, in this order:
the top's grid and clock tree on the first-pass tile; the tile's output
loads from that top; the tile, built again on them; the top's hold on
each tile output's load; the tile's leakage; and the top on the final
tile's views. Each figure below names the run that made it.

2 Order of closure
==================

The builds of closure are listed below in the order they were made. Each
later row is built on the one above it, and the build of commit a8d77f0
is the final one.

=========  ==========================================  ===================
Commit     Change                                      Result
=========  ==========================================  ===================
36085bb    top: gates split by cluster, M8 and M9      sign-off slack
           2.0 um, M6 pairs on the tile rows' centre   +8.4 ps, hold
           lines (first-pass tile)                     +10.1 ps
5df355f    tile output loads from that top (+10%)      66 of 68 outputs
                                                       had seen more than
                                                       the first pass's
                                                       loads
8ccf0ea    tile clock latency held to the first pass   194.7 ps built,
                                                       219.2 ps routed
1427b45    tile swap stage in rounds                   tile leakage
                                                       207.5 uW at SS
                                                       (SIGNOFF FAIL on
                                                       goals alone)
f91d847    synthesis without SLVT (trial)              4,619 um2, 66.7%
                                                       at the scan swap:
                                                       refused
d508eb3    top holds each tile output to its load;     tile setup -5.1 ps
           tile flops in RVT (trial)                   at SS (flow):
                                                       refused
a8d77f0    flops at output ports in SLVT, latency      final
           pad by its own step
=========  ==========================================  ===================

3 Top: input ports into clock gates
===================================

In the first routed top the enable of the loader's active configuration,
group 0, missed by 20.5 ps at SS. The port's delay counts from the mean
register clock arrival, and that gate's clock pin was reached 183 ps
before its registers (``scripts/port_gates.tcl`` on the first pass with
the sign-off's parasitics). Its 64 registers lay in two clusters 343 um
apart: bits 0 to 11 (the batch count) beside the loader in the west
strip, bits 12 to 63 in the centre column channel beside the tiles that
read them. The tree below the gate spanned both, six buffer levels, and
the distribution across the die was taken from the enable path.

The top's clock script now splits every clock gate whose enable an input
port reaches and whose registers form clusters more than 100 um apart
(``flow/mpic_top_2_0/clock.tcl``). A second gate of the same cell, on the
same clock, enable and test enable nets, drives the far cluster, and each
gate is placed at its cluster's centre before the tree is built. The
distribution then lies ahead of the gates, and each keeps one level or
none below it. Only that gate was split. No RTL changed, so the bench and
the lock are untouched.

The gates are listed below with their clock pin arrival, the mean arrival
of their registers and the slack at the enable, before (first pass) and
after (final top), both with the sign-off's parasitics.

4 Top: IR drop
==============

The first top dropped 2.23% on VDD at tile 11 and 1.97% on VSS at tile
12, against the top's 2.0% share. The check's voltage files give cell and
block terminals only, so ``scripts/ir_by_layer.py`` rebuilds the grid from
M5 to M9 out of the check's current file, gives each segment its layer's
resistance and each via level its cut count, feeds it at the bump sites,
draws each tile's power at its M5 straps on the tile's centre line (where
the check connects a block) and solves it. On the first top the model
read 14.8 mV at the VDD point against the check's 14.0 mV, and 13.2 mV at
the VSS point against 12.4 mV. The drop on each layer above the two
points is listed below (model, mV, first pass).

=======================  ============  ============
Part                     VDD, tile 11  VSS, tile 12
=======================  ============  ============
M9 from the bump         4.35          2.85
V8 and M8                0.74          0.02
V7 and M7                0.00          2.46
V6 and M6                2.60          1.82
V5 and M5 to the centre  7.11          6.03
total (model)            14.80         13.18
check                    14.04         12.39
=======================  ============  ============

Half of the drop lay in the last step: from the nearest M6 strap through
two V5 cuts and 3.8 um of the tile's 0.12 um M5 strap to its centre line.
The V5 arrays can take no more cuts on a 0.12 um strap, and the M8 and M9
straps were widened to 2.0 um, the grid generator's largest width there
(the model gave 0.6 mV for it). One pair of M6 straps now lies on each
tile row's centre line, VSS 0.192 um below it and VDD above, so that the
tiles' straps are fed where their current is drawn. The pairs lie 63 um
from both rows' pins, which sit on the tiles' channel edges, and the
top's routing check and port table below were read after them (design
review, D7). The bump sites keep their 50 um pitch, and their file was
generated again from the wider M9 straps.

5 Loads, latency and arcs between the levels
============================================

The first-pass tile carried release 1.3's top loads (16.3 fF on average),
while the derivative's top loaded 66 of the 68 outputs more. The loads
were taken from the top with its final grid and tree, by both
extractions, and raised by 10% (27.6 fF on average, ``make
tile-2-0-loads``). The next top loaded 50 of 68 outputs more again:
the collector's selection logic is placed freely, and single bits of
``res_data`` moved by up to 14 fF between two routed tops. Taking every
bit to its bus's largest load (55 fF) cost the tile's output paths
8.7 ps of setup, so the tile keeps the per-bit loads and the top's
repairs hold each tile output to the load in the tile's constraints
(``tile_output_limits`` in ``flow/mpic_top_2_0/setup.tcl``). The
final loads are checked against them in section 9.

A tile rebuilt on a new netlist came out a buffer level shorter in its
clock tree (194.7 ps against 213.4 ps at SS), so its clock script adds
buffers at the tree's root until the estimate is within half a buffer's
step of the first pass's latency.

The port arcs were compared at the slews and loads at which the top uses
them: a clock slew of 13 ps and a data slew of 25 ps at SS (9 and 15 ps
at FF), and each output at its extracted load (``check_port_arcs.py --at
--loads``). The tile is synthesised again for its new loads and flop
thresholds, so its port paths are new cells in new places, and 21 of the
24 port groups at SS moved by more than 5 ps, by up to 48 ps
(``load_data`` setup). The top was built again on the final tile's views,
so its timing and the flat run use the arcs as they are. The figures are
listed below.

======================================  ===============  ===============
Figure                                  first pass       final
======================================  ===============  ===============
tile mean clock latency, SS             213.4 ps         206.6 ps
tile mean clock latency, FF             126.1 ps         123.8 ps
port groups within 5 ps, SS             (reference)      3 of 24
port groups within 5 ps, FF             (reference)      5 of 24
largest arc change, SS                  (reference)      47.9 ps
outputs above their constraint load     66 of 68         see below
======================================  ===============  ===============

6 Tile leakage
==============

The goal is 0.2011 mW at SS, 100 C. The swap stage had already run in
full on the first pass, so each change below names its lever and its
estimate before the run. The routed repair's and power recovery's 10 ps
margin was read first: on the tile with its own top's loads they changed
no cell at that margin (the routed repair resized none, the recovery
added none), so lowering it to 5 ps gains nothing, and the flow's
extraction of the first pass's routed tile read the worst endpoint within 0.4 ps
of the sign-off's. The leakage after each change of closure is listed
below, from the tile's sign-off power at SS where a run was made.

============================================  ===========  ===============
Change (commit of the build)                  estimate     leakage at SS
============================================  ===========  ===============
first pass, release 1.3's loads (0b6dc6c)     -            0.2013 mW
own loads, stage in release 1.2's passes      -            verify failed
                                                           at FF
own loads, stage in rounds (1427b45)          -13 uW       0.2075 mW
                                              stateless
synthesis without SLVT (f91d847)              -15 uW       not run: 4,619
                                                           um2, 66.7% at
                                                           the scan swap
flops in RVT, port flops in LVT (d508eb3)     -20 uW       not run: setup
                                                           -5.1 ps (flow)
flops in RVT, port flops in SLVT (a8d77f0)    -20 uW       0.2075 mW
port flops in SLVT only below 20 ps of        -10.8 uW     stopped: all 67
setup at placement (d919286)                  (63 x 172    read below 20
                                              nW)          ps before repair
chain ends in SLVT; other port flops only     -10 uW       0.2043 mW
where missing after the placement repair
(ef041e2)
synthesis price of SLVT 1.3 in place of 1     -8 uW        not run: 59.4%
(851 SLVT cells from synthesis against                     at the scan
1,223; 8e83e61)                                            swap
synthesis price of SLVT 1.05 (803 SLVT        -8 uW        not run: SLVT
cells, 4,025.9 um2 against 4,041.0 um2;                    1,116 after the
87cb3ce)                                                   routed repair
price 1 again; clock gates in RVT             -6 uW        not run: gate
(ccb2263)                                                  enables from
                                                           stall -14.9 ps
                                                           after the tree,
                                                           1,078 SLVT
                                                           after the
                                                           routed repair
price 0.95, clock gates LVT (3,994.0 um2,     -8 uW        not run: 940
867 SLVT cells from synthesis; 00f58bb)                    SLVT; the SLVT
                                                           round after the
                                                           tree took 343
                                                           for 1.7 ps
price 0.95, SLVT only in the routed repair    -6 uW        0.1992 mW
(6fd5d9c)
============================================  ===========  ===============

The swap stage in release 1.2's passes took back 118 swaps at FF next to
hold paths, and the check at SS after it then found endpoints that had
lost 0.01 to 0.03 ps through those changes, so its fan-in rule took back
all 860 swaps in their fan-in, and the verifying check at FF still found
one. The stage now runs in rounds (``flow/mpic_tile_2_0/recover_rounds.mk``):
each round searches again from the routed tile with the cells that the
checks at FF took back held out, until a round's checks take nothing
back, and the list is then written and verified in every mode and corner.
The rules (the 15 ps floor, the transition and capacitance reserve, hold
at FF, the exclusions) are unchanged.

Flops in RVT saved what was estimated on the flops (754 LVT flops had
leaked 40.3 uW; the 3,523 RVT flops and 67 SLVT port flops of the final
tile leak 28.1 uW), but the repairs took the time back with SLVT logic:
803 SLVT logic cells leak 48.8 uW against 435 cells and 28.9 uW before.
The final tile leaks as much as the one before it, 3.2% above the goal.
The goal is listed in ``signoff/pending`` with this record's figures.

The final tile's swap stage refused its candidates for these reasons
(the search of round 2, func mode at SS): a swap alone breaking the setup
floor, 5,652; less than the floor already in the routed tile, 3,686; a
swap breaking the floor among those kept, 1,410; an endpoint under the
floor losing slack, 120; held after round 1, 14. It kept 3,083 swaps.
Kept by rule: 258 clock tree cells, 131 clock gates, 179 cells of the
``scan_en`` and ``test_mode`` trees, 68 output drivers and 2 tie cells.

The first table is the first pass (build of 0b6dc6c); its slacks are the
router's timer on the sign-off's parasitics, where the sign-off's own run
read -20.5 ps on the first row.

=================================  ========  ========  ======  ========  ========
Gate (first pass)                  clock SS  regs SS   levels  setup SS  hold FF
=================================  ========  ========  ======  ========  ========
``u_active.g_group[0]``            251.5     434.6     6       -26.8     206.4
``u_active.g_group[1]``            398.0     447.1     1       6.5       144.5
``u_active.g_group[2]``            421.3     447.2     0       28.9      130.9
``u_in_data.g_group[0]``           401.6     450.3     1       70.5      94.1
``u_in_data.g_group[1]``           401.8     450.2     1       70.4      94.1
``u_port_state.g_group[0]``        428.4     445.0     0       21.4      78.2
``u_prior_fifo.u_in_data``         398.0     447.0     1       149.5     49.4
=================================  ========  ========  ======  ========  ========

The second table is the final top (build of a8d77f0), in ps. Every gate
but the last is in ``u_pix_loader`` and is reached from ``pix_valid``;
the last from ``prior_valid``. No gate's enable is reached from
``res_ready``.

=================================  ========  ========  ======  ========  ========
Gate (final)                       clock SS  regs SS   levels  setup SS  hold FF
=================================  ========  ========  ======  ========  ========
``u_active.g_group[0]``            351.8     402.5     1       19.0      128.0
``u_active.g_group[0]``, split     379.1     400.7     0       88.8      68.2
``u_active.g_group[1]``            351.9     404.1     1       18.6      129.1
``u_active.g_group[2]``            376.4     401.9     0       43.1      107.9
``u_in_data.g_group[0]``           355.4     407.2     1       40.8      93.8
``u_in_data.g_group[1]``           355.4     407.9     1       40.7      93.8
``u_port_state.g_group[0]``        383.3     402.1     0       29.6      89.6
``u_prior_fifo.u_in_data``         352.8     405.1     1       157.7     49.2
=================================  ========  ========  ======  ========  ========

The tables come from ``make r20-port-gates``. The register mean fell from
447 ps to 402 ps as well, since the final tile's latency is 6.8 ps lower
and the top's tree reaches the tile pins earlier.

On the final top the check reads 1.29% on VDD (8.14 mV, tile 10) and
1.20% on VSS (7.59 mV, tile 12), both below the 1.9% that closure
allows, with the tiles at the final tile's 4.187 mW. The drop above the
same kind of point is listed below (model, mV, final top).

=======================  ============  ============
Part                     VDD, tile 10  VSS, tile 12
=======================  ============  ============
M9 from the bump         0.00          2.31
V8 and M8                3.56          0.01
V7 and M7                2.48          2.91
V6 and M6                1.52          1.70
V5 and M5 to the centre  1.62          1.59
total (model)            9.18          8.51
check                    8.14          7.59
=======================  ============  ============

The last step fell from 7.1 and 6.0 mV to 1.6 mV on both rails. The VDD
point of the final top lies under a bump, so its M9 share is nil and the
bump's spread through M8 takes its place.

7 Tile port groups at the derivative's top
==========================================

The worst slack of the paths through each tile port group is listed
below, at the final top (tiles as timing views, the recording run's
parasitics) and flat (``make r20-checks``), setup at SS and hold at FF in
both modes, beside the tile's shares (inside maximum and minimum, ps).
The shift mode's setup has the 10 MHz shift clock's margin and is left
out. No group comes within 10 ps of failing anywhere, so no share was
derived again, and ``signoff/mpic_tile.budgets.toml`` and the tile's
constraints of releases 1.0 to 1.3 are unchanged.

=========  ========  =======  =======  ========  =======  =======  ==============
Group      top       top      top      flat      flat     flat     share func
           setup SS  hold FF  hold FF  setup SS  hold FF  hold FF  max/min
           func      func     shift    func      func     shift
=========  ========  =======  =======  ========  =======  =======  ==============
load_data  15.3      40.0     40.0     21.4      39.7     39.7     in 690/15
load_en    104.5     81.4     81.4     114.1     78.6     78.6     in 586/0
broadcast  88.1      68.8     68.8     69.1      75.7     75.7     in 690/15
stall      27.6      83.0     83.0     36.9      82.9     82.9     in 500/0
result     18.5      122.9    122.9    16.1      123.5    123.5    out 690/15
=========  ========  =======  =======  ========  =======  =======  ==============

The table comes from ``make r20-port-table``.

8 Power at TT
=============

Total power at TT was run at both levels with the power-only
configurations ``signoff/mpic_tile_2_0_tt.toml`` and
``signoff/mpic_top_2_0_tt.toml`` (``--only power``) on the final build.
The top's run counts each tile at its own run's figure, so the block is
16 tiles at TT plus the top's own cells at TT. Release 1.3's figures are
those of its record.

==========================  =============  =============
Figure                      Release 1.3    Release 2.0
==========================  =============  =============
tile, TT                    4.584 mW       5.009 mW
top's own cells, TT         2.222 mW       2.294 mW
block, TT                   75.57 mW       82.44 mW
pixel rate                  86.5 Mpixel/s  93.75 Mpixel/s
block per Mpixel/s          0.874 mW       0.879 mW
==========================  =============  =============

The derivative does 8.4% more pixels a second for 9.1% more power, about
the same energy a pixel (0.6% more).

9 Sign-off runs and project checks
==================================

Both levels had recording runs (``signoff run ... --record``) on the
build of commit a8d77f0, the tile's first, the top's after it (excerpts
in ``runs/release_2_0_closure_signoff.txt``). Neither is SIGNOFF PASS.
The tile is OPEN on its leakage goal alone, which is listed in
``signoff/pending``, and the top is OPEN on ``levels`` alone, which reads
the tile's open run. Every other item passed at both levels.

==========================  =============================  =============================
Figure                      tile                           top
==========================  =============================  =============================
verdict                     SIGNOFF OPEN, 26 passed        SIGNOFF OPEN, 28 passed
open                        goals (leakage)                levels (the tile's run)
setup at SS                 +6.8 ps                        +11.9 ps (was -20.5 ps)
hold at FF                  +7.6 ps                        +9.2 ps
IR drop, VDD / VSS          0.18% (share 1%)               1.29% / 1.20% (was 2.23% /
                                                           1.97%)
leakage at SS               0.2075 mW (goal 0.2011)        0.0630 mW (goal 0.2209)
power at SS                 4.187 mW                       68.89 mW with the tiles
die                         7,722.9 um2                    166,704 um2 (goal 166,704)
cells, synthesis / routed   28,609 / 31,005                7,246 / 12,918 (own)
batch, latency              192, 196 (spread 0)            192, 196 (spread 0)
==========================  =============================  =============================

The block leaks 16 x 0.2075 + 0.0630 = 3.383 mW at SS. The flat run
(``make r20-checks``) is clean in both modes at both corners: setup
+6.9 ps at SS and hold +9.0 ps at FF in the functional mode, skew 44.4 ps
at SS and 27.0 ps at FF, insertion 461.5 ps at SS (limit 595). The SLVT
share is 2.8% in the tile and 0.4% at the top, the tile's utilisation is
63.4%, the floorplan check passes at both levels (58.8% after the scan
swap), the scan chains shift (4 and 68), the control outputs are known
after reset, and the hand-off views read back in every mode and corner.

``make r20-loads-table`` fails on one output of 68: ``scan_out[0]``
carries 6.06 fF at the top against 4.88 fF in the tile's constraints.
Every ``res_data`` bit is within its load, with 10.9 fF to spare on the
bit that moved most.

10 Open
=======

- The tile's leakage goal (0.2075 mW against 0.2011 mW), listed in
  ``signoff/pending``, and so the top's ``levels``: neither level is
  SIGNOFF PASS.
- The port arcs did not hold within 5 ps of the first pass (section 5).
- One tile output, ``scan_out[0]``, is loaded 1.18 fF above its
  constraint at the top.
- ``make signoff`` from a clean clone and the ``--release`` runs were
  not made for this build: neither level passes, and ``make signoff``
  would end with a failed step on both and on the loads check.
- No locked limit was found to misstate the requirements.

11 Final builds
===============

Sections 2 to 10 give the builds up to commit a8d77f0. The builds below
followed, each on the one above it, up to the build of commit e5277a7
(the tile's files are those of 724fded, which later commits left
unchanged). Section 12 gives the build that followed it. The machine
was new, so every release was built again from committed files first:
releases 1.0 to 1.3 equal their 28 recorded sums (``make
check-release-sums``, 2,088 s with the builds).

=========  ==========================================  ===================
Commit     Change                                      Result
=========  ==========================================  ===================
ef041e2    chain ends in SLVT, other port flops RVT    tile 0.2043 mW at
                                                       SS, setup +2.2 ps
8e83e61    synthesis price of SLVT 1.3                 59.4% at the scan
                                                       swap: refused
87cb3ce    price 1.05                                  SLVT repair after
                                                       the tree: refused
ccb2263    price 1, clock gates in RVT                 gate enables -14.9
                                                       ps after the tree:
                                                       refused
00f58bb    price 0.95                                  SLVT repair after
                                                       the tree: refused
6fd5d9c    only the routed repair may take SLVT        tile 0.1992 mW;
                                                       flow setup -0.02
                                                       ps, top min period
                                                       and flat -0.02 ps
4776b43    tile setup ECO (3 ps), top electrical       tile 0.2016 mW:
           repair frees scan_en                        goal missed
f046222    top: third buffer on the pix_ready          top port register
           register's clock                            skew (below)
724fded    tile setup ECO at 0.3 ps (one cell);        tile SIGNOFF PASS,
           top ECO on its outputs                      0.1992 mW; flat
                                                       -5.4 ps at an input
91f6b32    top ECO on every port path                  flat -5.4 ps
e5277a7    top ECO aims 15 ps past each port path      flat clean; final
=========  ==========================================  ===================

Leakage. The levers, each named with its estimate before its run, are in
section 6's table. The one that met the goal was the pair of price 0.95
and no SLVT repair before routing: the layout's repairs had taken
hundreds of SLVT cells for misses of a few ps after the tree (343 cells
for 1.7 ps), since the repair aims past its margin on a placement. The
synthesis trials by price (19 prices, listed in ``eco/release_2_0.mk``)
show that the SLVT count does not follow the price. The final tile leaks
0.1992 mW at SS against 0.2011 mW.

Tile setup ECO. The tile's views and the flat check read the flow's
extraction, which left one register path at -0.02 ps on the tile of
6fd5d9c (the sign-off's extraction read +0.98 ps); the top then failed
its minimum period on all 16 tile clock pins. ``flow/mpic_tile_2_0/
setup_eco.tcl`` steps cells of the paths under its margin to a faster
threshold of the same footprint after the swap stage, nothing moved or
rerouted, and fails if hold at FF falls. At 3 ps it stepped 66 cells for
+0.87 ps and the tile leaked 0.2016 mW; at 0.3 ps it steps one full
adder to SLVT, and the flow reads +0.70 ps.

Top port ECO. The top's port delays count from the register nearest the
mean clock arrival. On these builds that was the reset synchroniser's
first stage, so the second stage's paths to ``res_valid``,
``prior_ready`` and ``pix_ready`` took 62.1 ps of reconvergence credit:
+22.6 ps at the top, -35.2 ps in the flat run, whose reference is a tile
register. ``flow/mpic_top_2_0/port_eco.tcl`` times the port paths alone
without that credit and steps their cells to faster thresholds of the
same footprint, 15 ps past each delay, since ``prior_valid`` into the
prior FIFO's ready register still read -5.4 ps flat where the top read
+6.2 ps or better: 8 cells, -13.5 ps to +16.2 ps.

The pix_ready register. Release 1.0's settings put two buffers before
its clock pin so that ``res_ready`` reaches it across the die. On the top
of 4776b43 ``res_ready`` missed it by 6.1 ps in the flow, and a third
buffer was added (f046222), on a reading of the register's clock against
the mean before routing (473.1 ps) where the routed mean was 443.7 ps.
The sign-off puts that register 55.1 ps after the mean at SS, against
the 5% of the period (44.45 ps) that a port register may lie off it.
This is the top's open item.

Sign-off runs on the final build (excerpts in
``runs/release_2_0_closure_signoff.txt``):

==========================  =============================  =============================
Figure                      tile                           top
==========================  =============================  =============================
verdict                     SIGNOFF PASS, 28 passed        SIGNOFF FAIL, 28 passed
setup at SS                 +1.0 ps                        +7.1 ps
hold at FF                  +11.1 ps                       +9.4 ps
IR drop                     0.22% (share 1%)               1.30% VDD / 1.21% VSS
leakage at SS               0.1992 mW (goal 0.2011)        0.0608 mW own (goal 0.2209)
power at SS                 4.213 mW                       69.38 mW with the tiles
cells, synthesis / routed   28,310 / 30,987                7,271 / 12,769 (own)
batch, latency              192, 196 (spread 0)            192, 196 (spread 0)
==========================  =============================  =============================

The block leaks 16 x 0.1992 + 0.0608 = 3.249 mW at SS. The tile's
mean clock latency is 215.2 ps at SS and 128.8 ps at FF (first pass
213.4 ps), and every tile output's load at the top is within its
constraint load, least headroom 1.72 fF (``make r20-loads-table``).

Power at TT on the final build (power-only runs, ``signoff/mpic_tile_2_0_tt.toml``
and ``signoff/mpic_top_2_0_tt.toml``): the tile 5.044 mW, the top's own
cells 2.388 mW, the block 16 x 5.044 + 2.388 = 83.09 mW, 0.886 mW per
Mpixel/s at 93.75 Mpixel/s, against release 1.3's 75.57 mW and 0.874 mW
at 86.5 Mpixel/s (1.4% more energy a pixel).

Project checks on the final build: flat timing clean in both modes at
both corners (functional setup +0.9 ps at SS, hold +10.0 ps at FF; skew
79.7 ps at SS and 51.0 ps at FF; insertion 519.9 ps at SS against 595
ps); SLVT share 2.1% in the tile and 0.4% at the top; tile utilisation
63.3% (58.1% after the scan swap); the floorplan check passes at both
levels; 4 and 68 chains shift; control outputs known after reset. The
hand-off read-back passes 14 of 16 runs: in the top's shift mode at SS
and FF, OpenSTA's worst setup to the cells (over 5 ns of slack, an APB
input path at slews up to 132 ps) differs from the flow's by 10.8 ps
and 6.5 ps, outside the check's 1.5 ps bound.

Port groups at the final top (``make r20-port-table``), worst slack in
ps, setup at SS and hold at FF, functional mode (the shift mode's setup
has over 9 ns):

=========  ========  =======  ========  =======  ==============
Group      top       top      flat      flat     share func
           setup SS  hold FF  setup SS  hold FF  max/min
=========  ========  =======  ========  =======  ==============
load_data  15.1      41.8     16.2      43.7     in 690/15
load_en    59.4      83.8     20.6      83.3     in 586/0
broadcast  44.0      67.5     20.3      69.9     in 690/15
stall      21.5      234.7    32.8      225.1    in 500/0
result     7.1       93.4     14.9      84.1     out 690/15
=========  ========  =======  ========  =======  ==============

The result group comes within 10 ps of failing at the top (7.1 ps), so
its shares are due to be derived again for release 2.0 (design review,
D6); that was not done on this build.

The clock gates whose enables the input ports reach (``make
r20-port-gates``, final top): the loader's ``u_active`` gates 0 and 1
have +18.4 and +16.4 ps of setup at SS, the split copy of gate 0 +178.8
ps, and every gate's hold at FF is +50.8 ps or more.

Open on the build of e5277a7 (section 12 closes each but the last):

- The top's sign-off: the pix_ready register's clock skew (above), so
  the top is not SIGNOFF PASS, and ``make signoff`` and ``--release`` were
  not run.
- The top's hand-off read-back in the shift mode (above).
- The result port group's shares (above).
- The tile's port arcs were not compared with the first pass again: the
  first pass's views were not rebuilt on this machine.
- Setup at SS is small at the tile and flat (+1.0 and +0.9 ps): the
  tile's setup ECO was held to one cell to keep the leakage goal.

12 Sign-off build
=================

The build of commit e8f9562 is the final one. Its tile is that of
e5277a7 (its files are those of 724fded), and its top differs in one
setting, the late clock of the ``pix_ready`` register. The builds were
made on a new machine, and ``make signoff`` was then run in a clean
clone of that commit (below).

=========  ==========================================  ===================
Commit     Change                                      Result
=========  ==========================================  ===================
c62c607    two late buffers on the ``pix_ready``       port register skew
           register's clock, as in release 1.0; the    37.7 ps, top setup
           port ECO holds ``res_ready`` into it        +15.2 ps
3e7881a    hand-off: OpenSTA compared with the flow's  16 of 16 read-back
           figures with tied inputs timed one by one   runs pass
e8f9562    recorded figures of the top written again   ``record`` passes
=========  ==========================================  ===================

The pix_ready register. With release 1.0's two buffers the port ECO read
the port paths at -13.0 ps at SS without reconvergence credit
(``res_ready`` into the register) and stepped 5 cells to a faster
threshold, to +15.6 ps. The sign-off puts the register 37.7 ps after
the mean port register at SS, within the 44.45 ps allowed.

Hand-off read-back. The top's shift-mode miss came from one stage. The
worst shift-mode setup path to a register at SS (``apb_addr[8]`` into
``u_apb_regs.u_response``, 5.1 ns of slack) passes an OA332 whose A2
and A3 inputs share one net. The router's timer counts such inputs as
switching together and added 10.3 ps at that stage, which OpenSTA has no
model for. The flow now writes a second set of figures with such inputs
timed one by one (``tools/hooks/single_inputs.tcl``), and OpenSTA is
compared with that set. The flow's own figures and the read-back by the
router's timer keep the joint model.

=====================  ============  ============
Top, setup to cells    before        after
=====================  ============  ============
shift mode, SS         10.84 ps      -0.04 ps
shift mode, FF         6.5 ps        0.10 ps
=====================  ============  ============

Port groups (``make r20-port-table``). Worst slack in ps at the top and
flat, functional mode, setup at SS and hold at FF. No group is within
10 ps of failing, so no share was derived again (design review, D6).

=========  ========  =======  ========  =======
Group      top       top      flat      flat
           setup SS  hold FF  setup SS  hold FF
=========  ========  =======  ========  =======
load_data  15.1      46.9     17.4      48.6
load_en    43.8      79.4     19.4      79.1
broadcast  83.0      46.1     50.4      48.0
stall      17.4      246.8    28.8      236.2
result     16.5      91.0     15.1      85.3
=========  ========  =======  ========  =======

Port arcs against the first pass. The first pass's tile (0b6dc6c) was
built again and gave its recorded latency, 213.4 ps at SS and 126.1 ps
at FF. Its views were compared with the final tile's by
``check_port_arcs.py --at`` (13 and 25 ps at SS, 9 and 15 ps at FF),
each output at its load on the final top's own extraction. The final
tile's mean latency is 215.2 ps at SS and 128.8 ps at FF. No group
stays within 5 ps at SS, and 3 of 24 do at FF.

=================================  ===============  ===============
Figure                             SS               FF
=================================  ===============  ===============
groups within 5 ps                 0 of 24          3 of 24
largest change                     44.4 ps          20.5 ps
                                   (``load_en``     (``load_en``
                                   setup)           setup)
clock tree path, late, fall        221.9 to 235.8   132.3 to 140.0
=================================  ===============  ===============

The top was built on the final views, so its timing, its sign-off and
the flat run use these arcs as they are.

The clock gates whose enables the input ports reach (``make
r20-port-gates``): the loader's ``u_active`` gates 0 and 1 have +16.3
and +16.7 ps of setup at SS, and every gate's hold at FF is +55.6 ps or
more.

Sign-off. ``make signoff`` was run as one call in a clean clone of
commit e8f9562, with ``build/`` a link to an empty folder. It rebuilt
releases 1.0 to 1.3 (their 28 files equal the recorded sums), built
release 2.0, and ended with status 0 after 5,957 s. The locked files
are not beside that clone, so its lock group reads N/A; ``signoff
lock`` passes in the working tree (13 of 13 files). Excerpts are in
``runs/release_2_0_closure_signoff.txt``.

==========================  =============================  =============================
Figure                      tile                           top
==========================  =============================  =============================
verdict                     SIGNOFF PASS, 27 passed        SIGNOFF PASS, 29 passed
setup at SS                 +1.0 ps                        +15.2 ps
hold at FF                  +11.1 ps                       +10.2 ps
port register skew at SS    4.7 ps                         37.7 ps
IR drop                     0.22% (share 1%)               1.30% VDD / 1.21% VSS
leakage at SS               0.1992 mW (goal 0.2011)        0.0570 mW own (goal 0.2209)
power at SS                 4.213 mW                       69.43 mW with the tiles
cells, synthesis / routed   28,310 / 30,987                7,271 / 12,752 (own)
batch, latency              192, 196 (spread 0)            192, 196 (spread 0)
==========================  =============================  =============================

The block leaks 16 x 0.1992 + 0.0570 = 3.245 mW at SS. At TT
(power-only runs on the same build) the tile draws 5.044 mW and the
top's own cells 2.455 mW, so the block draws 83.16 mW, 0.887 mW per
Mpixel/s. The top's cell area is 2053.4 um2, against 1938.5 um2 on the
build of e5277a7, and its recorded figures were written again from the
run on this build. The flat run is clean in both modes (functional
setup +0.9 ps at SS, hold +10.8 ps at FF, skew 61.0 ps at SS and
40.5 ps at FF, insertion 501.0 ps at SS), and the read-back passes all
16 runs. With the same comparison, release 1.3's read-back (``make
r13-handoff`` in the clean clone) also passes 16 of 16; its tile's
shift-mode setup, 2.5 ps apart in release 1.3's record, is 0.02 ps apart.

Every top configuration that carries the waiver of the crossing from the
applied set to the pending copy passes its ``crossings`` group with the
waiver's reason stated with its limit (``clk`` at least twice as fast as
``apb_clk`` when ``apb_rst_n`` meets an open transfer): releases 1.0 to
1.3 in the clean clone, release 2.0 in its full runs and the pre-swap
and TT configurations alone.

Both levels passed, so each configuration was then run with
``--release`` on the same clone and build, side by side with its own
output folder: the tile SIGNOFF PASS (27 passed, about 1,670 s) and the
top SIGNOFF PASS (29 passed, about 2,360 s). A ``--release`` run of the
top in the working tree failed ``levels`` and ``record``: a later make
there had written the tile's GDS again (its date stamps), so no run of
the tile had judged that file, and the top's power then left out the
tiles. The clean clone's runs are the ones of record.
