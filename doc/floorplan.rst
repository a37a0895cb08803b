..
   ===========================================================================
   floorplan.rst          MPIC floorplan, power grid, clocking and scan
   ===========================================================================

###########################################
MPIC Floorplan and Clocking
###########################################

1 Design
========

MPIC is laid out in two levels. The solver tile ``mpic_tile`` is hardened
once and placed sixteen times in ``mpic_top`` as a macro, in two rows of
eight. Both levels are sized from their scan-inserted netlists, so that the
figures below follow the RTL and are recomputed by the floorplan scripts at
every run. The figures quoted here are those of the run recorded in
``runs/``, on the RTL with five MAC lanes.

All figures are at the slow corner (SS, 0.63 V, 100 C), with the three
threshold flavours of the ASAP7 library. Placement rows are 0.27 um high and
sites 0.054 um wide.

2 Tile
======

2.1 Size
--------

The tile core is sized so that the cell area after the scan swap fills 58%
of it, with the height about 114/54 times the width, as the plan estimates.
Each flop of the synthesis netlist is counted at the area of its SDFH scan
twin, since the swap follows the floorplan. The row count is rounded up to
an even number, so that a tile mirrored in the top keeps its rail order,
and the width is rounded up to whole sites. A margin of 1.08 um (four rows)
surrounds the core.

The derivation of the tile size is shown below.

=====================================  ===================
quantity                               value
=====================================  ===================
synthesis cells / flops                25,807 / 3,483
cell area after scan swap              3,911.1 um2
core area at 58%                       6,743 um2
rows (even, 0.27 um)                   442
core                                   56.54 x 119.34 um
die                                    58.70 x 121.50 um
utilisation after scan                 58.0%
=====================================  ===================

The table gives the sizing at RTL freeze. Since then the core is held at
those 1,047 sites and 442 rows, because a new synthesis of the same RTL
(for example under new port budgets) can change the cell area by a few
tenths of a percent and would otherwise move the tile's width by a site
and the top's outline with it. The tile of run 41 fills 57.9% of that
core after the scan swap.

The tile is 7 to 9% larger in each direction than the plan's first
estimate of 54 by 114 um, because the netlist has 25,800 cells against the
24,000 estimated.

2.2 Pins
--------

Every signal pin lies on the north edge of the tile, on M5, so that the
south row (placed R0) faces north and the north row (placed MX) faces south
into the row channel. Pins sit on M5 tracks clear of the supply straps, in
an even spread over the edge, with a gap of four pin places between groups.
The groups follow the top's wires from west to east, as listed below.

=====  ==========================================  =======================
order  ports                                       comes from
=====  ==========================================  =======================
1      ``load_data``, ``load_en``                  loader, west strip
2      ``rst_n``, ``test_mode``, ``scan_en``,      reset synchroniser and
       ``scan_in``                                 south pins
3      ``bc_op``, ``bc_gain``, ``bc_offset``,      sequencer, centre
       ``bc_damp``
4      ``clk``                                     clock tree, row channel
5      ``stall``                                   ``stall_ctrl``, east
6      ``res_data``                                collector, eastwards
7      ``scan_out``                                south pins
=====  ==========================================  =======================

2.3 Power grid
--------------

The tile has M1 and M2 rails on every row and M5 straps 0.12 um wide in
pairs (VDD, VSS) every 5.4 um, joined to the rails by stacked vias. The M5
straps are the tile's supply pins. Tap cells stand in a checkerboard at a
distance of 25 um, with end caps on every row, so that no cell is more than
25 um from a tap in its own row.

2.4 Routing layers
------------------

Tile signals route on M2 to M5 and its clock on M4 and M5. Nothing of the
tile uses M6 or above, which is left to the top.

3 Top level
===========

3.1 Die
-------

The die holds, from west to east, the west strip, four tile columns, the
centre column, four tile columns and the east strip, with a channel of 8 um
between neighbours. The height holds a 5.4 um band at the south (clock and
reset entry, scan pins), two tile rows with the row channel between them,
and a 5.4 um band at the north (APB pins). A strip is as wide as its units'
scan cell area needs at 50% over the core height, and at least 10.8 um. Tile
origins snap to 0.432 um in x, where sites (0.054 um) and M5 tracks
(0.048 um) meet, so that the tile pins land on the top's tracks, and to two
rows in y.

The derivation of the die is shown below.

=====================================  ===================
quantity                               value
=====================================  ===================
tile                                   58.70 x 121.50 um
strip cell area: west, centre, east    537, 279, 25 um2
strip width (least width binds)        10.8 um each
channels: column, row                  8.0 to 8.4, 9.72 um
core                                   582.34 x 264.06 um
die                                    584.50 x 266.22 um
die area                               155,605.6 um2 (0.156 mm2)
aspect                                 2.20 : 1
=====================================  ===================

The outline is derived from the tile sized at 58% of its scan-inserted
netlist and from the strips, and is kept from the RTL freeze on: the die
is 584.50 um wide and 266.22 um high, 155,605.6 um2.

The row channel is set to 10 um and rounded down to two rows, 9.72 um, so
that no channel exceeds the limit of 10 um. The die is 11% wider and 11%
taller than the plan's estimate of 528 by 240 um, as the tile is larger.

3.2 Tiles
---------

Tile k is placed in column floor(k/2) and row k mod 2, row 0 in the south,
found by its instance name. South tiles are placed R0 and north tiles MX,
and all are fixed. A hard placement blockage covers each tile and a ring of
0.54 um around it, so that no top cell abuts a tile pin or rail.

3.3 Unit regions
----------------

The top's units are fenced into their strips by instance name, as the table
below lists. The loader's per-tile load enables (``u_pix_loader.u_load_en``)
and its active configuration (``u_pix_loader.u_active``) are left free,
because their loads are the tiles and the sequencer: fenced in the west
strip they cost 95 ps on the operand paths into the sequencer. The
collector's selection register and AND-OR stages are left free too, so that
they follow the tile pins along the row channel.

=========  ================================================================
region     instances
=========  ================================================================
west       ``u_pix_loader``, ``u_prior_fifo``, ``u_prior_interp``
centre     ``u_sequencer``, ``u_apb_regs``, ``u_cfg_cdc``, ``u_rst_core``,
           ``u_rst_apb``
east       ``u_collector.u_res_data``, ``u_collector.u_res_valid``,
           ``u_stall_ctrl``
=========  ================================================================

3.4 Pins
--------

Pins are placed on M4 on the west and east edges and on M5 on the north and
south edges, as listed below. The APB pins are held above the centre column
and ``clk`` and ``rst_n`` below it. Within its edge the pin placer orders
the pins for wire length.

=====  ==================================================================
edge   ports
=====  ==================================================================
west   ``pix_valid``, ``pix_data``, ``pix_ready``, ``prior_valid``,
       ``prior_data``, ``prior_ready``
east   ``res_valid``, ``res_data``, ``res_ready``
north  ``apb_*``, above the centre column
south  ``clk``, ``rst_n`` below the centre column; ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out`` along the edge
=====  ==================================================================

3.5 Power grid
--------------

The top has M1 and M2 rails on its rows and M5 straps every 5.4 um in the
strips and channels. M6 (horizontal) and M7 (vertical) straps run every
10.8 um over the whole die, tiles included, and join the tiles' M5 straps
through a macro grid. M8 and M9 straps 1.6 um wide run every 25 um and form
the mesh that the bumps feed. The supply pins are the M9 straps. For the
static IR analysis each rail is fed at bump sites 50 um apart on a square
grid, the two rails' grids offset by 25 um in x and y, each bump a 16 um
pad over one M9 strap of its rail; ``scripts/bump_sources.py`` writes
these feed points for sign-off. The V6
arrays between M6 and M7 use a cut pitch of 0.34 by 0.08 um and the V8
arrays a pitch of 0.114 um, because the grid generator's default spacing
breaks the kit's via rules there.

3.6 Routing layers
------------------

Top signals route on M2 to M7 and the clock on M4 to M7. Over a tile only
M6 and M7 are free, so every top net that crosses a tile runs there. The
placement estimates of the top therefore take the resistance and
capacitance of M6 and M7 for signal wires (``signal_wire_layers``). With
the average of M2 to M7 instead, the die-wide paths read up to 210 ps
slower. The routed top has 36% of its wire on M6 and 12% on M7, and the
load bus, broadcast and collection run along the row channel on M6 beside
it rather than in bands over the tile rows (``runs/top_route.rst``).

4 Clocking
==========

4.1 Trees
---------

The core clock enters at the south edge below the centre column. The tree
builder takes it from there to the sixteen tile clock pins, which all face
the row channel, and to the top's own registers in the strips and
channels. It reads each tile's clock latency from the tile's Liberty view
and delays the top's registers to match the tiles' registers. Each tile
builds its own tree from its ``clk`` pin in the middle of its north edge.
``apb_clk`` gets its own tree in the centre column. Clock buffers and the
clock gates that the builder sizes are LVT at both levels, and the builder's
skew limit is 15 ps, since it holds back about 35 ps for routing and cell
placement out of the tile's 40 ps. ``scan_en`` gets a buffer tree in the
placement repair.

The budgets at SS and the routed figures of runs 9 and 14 are listed below.
Arrivals are taken midway between early and late, as the port budgets take
them.

==========================================  ==========  ==========
quantity                                    routed      budget
==========================================  ==========  ==========
``clk`` pin to tile clock pin, mean         180.9 ps    280 ps
tile clock pins, spread                     22.6 ps     40 ps
tile pin to tile registers, mean            190.6 ps    280 ps
tile registers, spread                      9.5 ps      40 ps
insertion to tile registers, mean           371.5 ps    595 ps
top registers' mean less tiles' mean        -10.8 ps    20 ps
==========================================  ==========  ==========

4.2 Repair after the tree
-------------------------

Once the tree is built the SDC is read again with ``::clock_tree_built``
set, so that every port budget counts from the mean register arrival.
Setup and hold are then repaired with SS and FF loaded side by side, hold
after setup. The tile's port paths need no special treatment in the repair,
because their hold padding is budgeted to the top (section 6).

Repairs before the tree take no SLVT cell at either level. After the tree
the top's repairs may, because its cells are almost all RVT and LVT and
its die-wide paths are the ones that routing lengthens. Every input port
that switches gets a buffer of its own in the placement repair.

5 Scan
======

5.1 Scan swap
-------------

Synthesis maps every flop to DFFHQN, which has a scan twin SDFH of the
same drive and threshold with the same QN output, so the stored polarity
does not change. After the floorplan a database script replaces each
DFFHQN by its SDFH twin, connects SE to ``scan_en`` and keeps the flop in
its unit region. The four asynchronous-reset flops of the reset
synchronisers (DFFASRHQN) have no twin and stay off the chains.

5.2 Chains
----------

The chains are stitched after global placement, by location. The flops of
a clock domain are cut into vertical bands of equal count, one chain each,
west to east. A chain runs down the west half of its band and back up the
east half, so that both ends lie at the edge of its scan pins (north in the
tile, south in the top). A chain never ends on the first stage of a
synchroniser (``*stage1*``). The scan outputs, tied low in the RTL, are
released from their tie cells and driven by the last flop of each chain.

The chains of the recorded run are listed below.

=====  =========  ===========  ======================================
level  chains     clock        flops per chain
=====  =========  ===========  ======================================
tile   0 to 3     ``clk``      870, 871, 871, 871
top    64 to 66   ``clk``      693, 693, 694
top    67         ``apb_clk``  354
=====  =========  ===========  ======================================

6 Port budgets
==============

The tile's SDC gives each tile port its share of the usable period, 862 ps
(889 ps less 27 ps of setup uncertainty), counted from the mean clock
arrival at the tile's registers. The top's side of each path, with OCV and
skew, takes the rest as the outside delay. Outside delays are rounded up to
the next picosecond.

The top's port budgets are those of the specification: 400 ps on pixel and
prior inputs, 445 ps on ``res_ready``, 355 ps on every core output and
2.5 ns each way on APB. Scan chain 67 is on ``apb_clk``, so its scan ports
take the APB budgets.

6.1 Measured top side
---------------------

The outside delays that the routed top actually takes were measured in the
flat timing of both levels (``make check-flat-timing``, levels of runs 21
and 22, commit 1ed0fdd). Each is counted from the mean clock arrival at the
registers of the tile that owns the pin. For an input the latest arrival at
SS and the earliest at FF are given. For an output the period less the
latest arrival that the top's capture allows, and the earliest arrival
that its hold check allows, are turned into the same terms. The tile's side
was read on the routed tile of run 21 (``scripts/port_paths.tcl``).

==============  ==========  ==========  ==========  ==========
pin group       old max     top, max    old min     top, min
                (ps)        at SS (ps)  (ps)        at FF (ps)
==============  ==========  ==========  ==========  ==========
``load_data``   733         622.8       0           19.7
``load_en``     587         427.9       0           53.3
``bc_*``        733         599.4       0           41.2
``stall``       500         401.5       0           54.4
``res_*``       733         615.2       0           60.1
``rst_n``       733         500.8       0           104.0
``scan_in``     733         514.7       0           -1.8
``scan_out``    733         621.8       0           35.6
==============  ==========  ==========  ==========  ==========

With a minimum outside delay of 0, the tile's hold repair had to pad every
load, broadcast, reset and scan input inside the tile. On the twenty worst
load paths at SS there were four stages, of which 2.6 on average were hold
buffers of about 21 ps each, so that these paths missed setup by up to
1.7 ps in the flow and 3.9 ps in sign-off. The capture registers sit 6 um
from their pins on average and are clocked 5.6 ps after the mean, so
neither placement nor the tile's tree was the cause. The result paths
(register, one inverter, pin) met setup by only 3.8 ps within their 15%,
because clock-to-output and the derates take most of 129 ps. Meanwhile the
top left 110 ps of the load bus budget and 118 ps of the result budget
unused.

6.2 Split
---------

Hold padding belongs on the side that has setup slack, which is the top,
and the tile's share grows where the top's measured use leaves room. With
30 ps assumed outside, the tile of run 27 needed no hold buffer on its load
and broadcast paths. The top's repair, however, sees the tile's internal
hold through the hold arcs of the tile's timing views rather than through
the budget, so the minimum that it delivers changes from build to build. On
the load bus it was 19.7 ps at FF in run 22, 27.7 ps in run 28 and 21.7 ps
in run 31. The tile therefore assumes 15 ps, below each of them, on the
load bus, the broadcast, the result and the reset, and pads the rest
itself, which the wider share pays for. The flat run checks the combined
paths. The scan inputs keep their padding in the tile, because they come
from the last flop of a short chain link and arrived up to 7.5 ps before
the mean clock at FF (run 28), so their minimum is -15 ps. The budgets are
listed below. Inside and outside add up to no more than the usable period
for every group, and the top's margin is its budget less its measured use
in section 6.1.

==============  ======  ===========  ===========  ===========  ==========
pin group       share   inside (ps)  outside max  outside min  top margin
                                     (ps)         (ps)         at SS (ps)
==============  ======  ===========  ===========  ===========  ==========
``load_data``   20%     172          690          15           67.2
``load_en``     32%     275          587          0            159.1
``bc_*``        20%     172          690          15           90.6
``stall``       42%     362          500          0            98.5
``res_*``       20%     172          690 (out)    15           74.8
``rst_n``       30%     258          604          15           103.2
``scan_in``     30%     258          604          -15          89.3
``scan_out``    15%     129          733 (out)    0            111.2
other ports     15%     129          733          0            held
==============  ======  ===========  ===========  ===========  ==========

The shift mode takes the same minimum outside delays, since the top's side
of these paths is the same wiring in both modes. Test mode and scan enable
are held by case analysis in the functional mode and keep the old budget.

6.3 Closed levels
-----------------

The outside delays that the closed top takes (run 42, on the tile of run
41) are listed below against the budgets, from the flat run. Every group
stays within its budget at both corners.

==============  ===========  ===========  ===========  ===========
pin group       outside max  top, max     outside min  top, min
                (ps)         at SS (ps)   (ps)         at FF (ps)
==============  ===========  ===========  ===========  ===========
``load_data``   690          636.2        15           19.3
``load_en``     587          459.3        0            37.8
``bc_*``        690          613.9        15           50.5
``stall``       500          431.2        0            108.9
``res_*``       690 (out)    623.0        15           93.0
``rst_n``       604          489.8        15           55.8
``scan_in``     604          504.4        -15          -5.0
``scan_out``    733 (out)    646.2        0            34.4
==============  ===========  ===========  ===========  ===========

7 Routing
=========

Global routing keeps 30% of the M2 tracks and 20% of the others back for
the detailed router's pin access. Timing is repaired again on the global
routes, with the crosstalk cures of the router's repair turned off at the
top, where they buffered every net over the tiles. Detailed routing uses
M1 to M5 in the tile and M1 to M7 at the top. The kit has no antenna
rules, so the antenna check is kept only to show that none applies. Filler
cells of all three thresholds then fill every row.

An ECO stage then extracts the routed level, repairs slew, setup and hold
on the extracted parasitics with only new and resized cells moving, and
routes the touched nets again. The final stage writes the database, DEF,
netlist and SDC before extraction,
which would drop the router's patches. It then extracts with the
platform's rules, reads the SPEF back and reports timing at SS and FF. The
routed results are listed below.

=====  ===========  ======================  ===========  =====  ========
level  run          global route overflow   router DRC   opens  wire
=====  ===========  ======================  ===========  =====  ========
tile   9            0                       0            0      137 mm
top    14           0                       0            0      415 mm
=====  ===========  ======================  ===========  =====  ========

8 GDS and views
===============

Each level is streamed to GDS by KLayout from its final DEF, with the
platform's layer map and the LEF files given by full path. The standard
cells and, at the top, the tile are kept as instances, and their layouts
are taken from the kit's GDS and the routed tile's GDS. Pins are drawn on
datatype 251 with their names on datatype 2.

The tile's LEF abstract and its Liberty views at SS, TT and FF are written
from the routed tile and its extracted parasitics, one corner to a session,
from the SDC without its ``set_driving_cell`` lines. The top is synthesised
and laid out with these views. ``make handoff`` copies the GDS, LEF,
Liberty, netlist, SPEF and SDC of each level to ``build/handoff``.

9 Flow checks
=============

Each layout stage stops on a constraint that matches nothing, and from the
scan stitch on an unconstrained endpoint. From the power grid on it stops on
an unconnected supply pin, and at the top on a tile that leaves the die,
leaves the manufacturing grid, overlaps another or is not fixed.
The final stage stops on an open, a dead end or a ring in the routed
wiring. ``make test-flow-checks`` feeds each of the placement checks a bad
input, kept in ``tests/cases/flow_checks``. ``scripts/check_floorplan.tcl`` holds a
stage's layout and the flow settings to the targets of this chapter, and
``make test-check-floorplan`` shows it refusing a tile whose result pin was
moved to the east edge.
