..
   ===========================================================================
   integration.rst        MPIC integration notes
   ===========================================================================

###########################################
MPIC Integration Notes
###########################################

1 Design
========

``mpic_top`` is a hard block in ASAP7 that fits every pixel of a
four-frequency iToF camera to a model of two returns. It contains sixteen
instances ``u_tile_0`` to ``u_tile_15`` of the hardened solver tile
``mpic_tile`` and no memory macros. The core domain runs on ``clk`` at
1.125 GHz and the APB domain on ``apb_clk`` at 200 MHz, asynchronous to the
core, and each domain has its own active-low reset.

Pixels arrive as 128-bit beats on a valid/ready stream and are processed in
batches of 16, one pixel to a tile. The tile has five MAC lanes, so a batch
takes B = 208 cycles and the block returns 16 results every 208 cycles
(86.5 Mpixel/s). The latency is 212 advancing edges of ``clk`` at five
lanes, which is B + 4, and it is the same for every batch.

The die is a rectangle of 584.50 by 266.22 um (155,605.6 um2) with its long
axis west to east. The outline is kept from the RTL freeze on and stands in
the locked limits of the top level.

The ports, registers and stream rules are specified in the MPIC Interface
document, and the arithmetic in the MPIC block specification. This is
release 1.0 (commit 98fdf51), and the sign-off of both levels is
summarised in section 12.

2 Pins
======

2.1 Placement
-------------

Pins are placed by function on the four edges of the outline. West and east
pins are on M4, and north and south pins on M5. The APB pins sit above the
centre column, ``clk`` and ``rst_n`` below it, and the scan pins are spread
along the south edge. The pins of each interface are listed below.

==============  ==============================================  =====  =====
Interface       Ports                                           Edge   Layer
==============  ==============================================  =====  =====
pixel input     ``pix_valid``, ``pix_data[127:0]``,             west   M4
                ``pix_ready``
prior input     ``prior_valid``, ``prior_data[31:0]``,          west   M4
                ``prior_ready``
results         ``res_valid``, ``res_data[63:0]``,              east   M4
                ``res_ready``
APB             ``apb_clk``, ``apb_rst_n``, ``apb_sel``,        north  M5
                ``apb_enable``, ``apb_write``,
                ``apb_addr[11:0]``, ``apb_wdata[31:0]``,
                ``apb_strb[3:0]``, ``apb_rdata[31:0]``,
                ``apb_ready``, ``apb_slverr``
core clock      ``clk``, ``rst_n``                              south  M5
and reset
scan and test   ``test_mode``, ``scan_en``, ``scan_in[67:0]``,  south  M5
                ``scan_out[67:0]``
supplies        ``VDD``, ``VSS`` (section 8)                    top    M9
==============  ==============================================  =====  =====

Signals of the block route on M2 to M7 and its clock on M4 to M7. M8 and M9
carry only the supply mesh. The top's abstract obstructs M1 to M9 over the
whole outline, so chip wiring cannot cross the block.

2.2 Functional timing
---------------------

The budgets of the functional mode (``func``) are those of the
specification, and they are set in ``constraints/mpic_top_func.sdc``. Each
delay is counted from the clock edge at a reference register of the block
whose clock arrival is nearest the mean of its domain, midway between early
and late. The chip's registers that launch into or capture from these pins
must therefore be clocked in step with the block's registers, which is the
usual balance against the clock latency of the block's Liberty view. The
budgets are listed below in ps, maximum and minimum.

=======================================  ===========  ===========  ===========
Ports                                    Clock        Input delay  Output delay
=======================================  ===========  ===========  ===========
``pix_valid``, ``pix_data``,             ``clk``      400, 0
``prior_valid``, ``prior_data``
``pix_ready``, ``prior_ready``           ``clk``                   355, 0
``res_ready``                            ``clk``      445, 0
``res_valid``, ``res_data``              ``clk``                   355, 0
``apb_sel``, ``apb_enable``,             ``apb_clk``  2500, 0
``apb_write``, ``apb_addr``,
``apb_wdata``, ``apb_strb``
``apb_rdata``, ``apb_ready``,            ``apb_clk``               2500, 0
``apb_slverr``
``scan_in[66:0]``, ``scan_out[66:0]``    ``clk``      400, 0       355, 0
``scan_in[67]``, ``scan_out[67]``        ``apb_clk``  2500, 0      2500, 0
``test_mode``, ``scan_en``               ``clk``      400, 0
=======================================  ===========  ===========  ===========

The clock uncertainty is 27 ps for setup and 8 ps for hold in both domains,
and the derates are 0.95 early and 1.05 late on cells and nets. Data inputs
are assumed to be driven by ``BUFx2_ASAP7_75t_R`` and outputs loaded with
4 fF. The clock pins are driven by ``BUFx4_ASAP7_75t_R``.
``test_mode`` and ``scan_en`` are held at 0 in this mode, and their delay
only keeps the ports constrained.

The data inputs land in registers at their pins, and the outputs are driven
from registers at their pins. ``pix_ready``, ``prior_ready``, ``res_valid``
and ``apb_ready`` pass through one gate with their reset, so that they fall
as soon as it is asserted. Two kinds of input also reach logic in the same
cycle. ``pix_valid`` and ``prior_valid`` set the next value of their ready
registers. ``res_ready`` decides whether ``pix_ready`` may admit a batch's
sixteenth beat, a path that crosses the die from the east edge to the
loader in the west strip. It has decided the top's setup at SS in most
builds (``runs/top_ready_path.rst``), so ``res_ready`` must arrive within
its 445 ps.

The reset pins and the crossing between the domains carry the exceptions
below. Each has its reason in the SDC.

===============================  =============================================
Path                             Constraint
===============================  =============================================
``rst_n`` to its synchroniser    at most 889 ps, no hold check
and the output gates
``apb_rst_n`` to its             2500 ps input delay, at most 5000 ps, no hold
synchroniser and ``apb_ready``   check
``apb_clk`` to ``clk``, and      at most 889 ps on every bit, no hold check
``clk`` to ``apb_clk``
===============================  =============================================

2.3 Scan shift timing
---------------------

In the ``shift`` mode (``constraints/mpic_top_shift.sdc``) both clocks have a
period of 10 ns, ``test_mode`` and ``scan_en`` are held at 1, and every port
has an input or output delay of 4.0 ns at most and 0 at least. The APB ports,
``apb_rst_n`` and chain 67 are timed on ``apb_clk``, and every other port on
``clk``.

2.4 Measured port figures
-------------------------

The top's sign-off on the closed level of run 42 meets its port budgets.
Its figures at the ports are listed below.

====================================  ==============  ===============
Figure                                Run 42          Limit
====================================  ==============  ===============
worst setup slack, ``func`` SS        +35.3 ps        0
worst hold slack, ``func`` FF         +6.6 ps         0
clock spread of the port registers    39.4 ps         44.45 ps
====================================  ==============  ===============

3 Tile ports
============

The tile is handed over as well, so that the top can be rebuilt. All of its
signal pins are on M5 along its north edge, which faces the row channel (the
north row is placed MX). Its SDC gives each port a share of the usable
period of 862 ps (889 ps less 27 ps of setup uncertainty), counted like the
top's budgets from the mean register arrival, and the top takes the rest as
the outside delay. The top delivers a minimum outside delay on some groups,
which takes part of their hold padding off the tile. The budgets of
``constraints/mpic_tile_func.sdc`` are listed below in ps, and the shift
mode takes the same minimum delays. Their derivation is given in the MPIC
Floorplan document (section 6).

==============================  =====  ===========  ===========
Ports                           Share  Outside max  Outside min
==============================  =====  ===========  ===========
``load_data``                   20%    690          15
``load_en``                     32%    587          0
``bc_*``                        20%    690          15
``stall``                       42%    500          0
``res_*`` (output)              20%    690          15
``rst_n``                       30%    604          15
``scan_in``                     30%    604          -15
``scan_out`` (output)           15%    733          0
``test_mode``, ``scan_en``      15%    733          0
==============================  =====  ===========  ===========

The worst slack through each group of tile pins in the flat timing of the
closed levels (tile of run 41, top of run 42) is listed below in ps.

==============================  ==========  ==========
Tile pins                       Setup SS    Hold FF
==============================  ==========  ==========
``load_data``                   +77.3       +40.1
``load_en``                     +158.0      +78.6
``bc_*``                        +93.3       +68.6
``stall``                       +97.8       +164.9
``res_*``                       +58.1       +110.8
==============================  ==========  ==========

4 Clocks
========

4.1 Clock pins
--------------

The clocks are listed below. They are asynchronous to each other, and only
the crossing bound of section 2.2 relates them.

===========  ==============  ==========  =====================================
Clock        Period (func)   Shift       Domain
===========  ==============  ==========  =====================================
``clk``      889 ps          10 ns       tiles, loader, interpolator,
                                         sequencer, collector, core side of
                                         the configuration handshake
``apb_clk``  5000 ps         10 ns       APB registers, applied set, APB side
                                         of the handshake
===========  ==============  ==========  =====================================

``clk`` enters at the south centre. A trunk takes it north to the row
channel, from which a balanced tree feeds the sixteen tile clock pins and
the top's registers, which are delayed to match the tiles. ``apb_clk`` has
a separate tree in the centre column. Each register is behind a clock gate
that drives at most 64 registers, and the test enable of the gates is
``scan_en``.

4.2 Insertion delay and skew
----------------------------

The figures below come from the flat timing of both levels together on the
closed levels (tile of run 41, top of run 42, ``runs/flat_timing.rst``).
Insertion is the arrival at each register's clock pin from the clock port,
over the top's registers and those of all sixteen tiles (57,826 on ``clk``,
356 on ``apb_clk``). Skew is the spread of the late arrivals over all of
them. Figures are in ps.

===============================  ==========  ==========  ==========
Quantity                         SS          FF          Limit
===============================  ==========  ==========  ==========
``clk`` insertion, earliest      339.9       209.4
``clk`` insertion, latest        456.6       281.7       595
``clk`` skew                     61.8        40.2        100
``apb_clk`` insertion, latest    126.8       73.2
``apb_clk`` skew                 8.8         6.6
===============================  ==========  ==========  ==========

The shift mode has the same trees and the same figures. The top's sign-off
of run 42, which times the tiles by their Liberty views, reports a clock
latency of 385.8 ps and a skew of 53.2 ps at SS. The chip's tree should be
balanced against the latency of the hand-off Liberty view rather than
against the limit.

5 Resets
========

5.1 Reset sequence
------------------

``rst_n`` and ``apb_rst_n`` are active low. Each is asserted asynchronously
and released synchronously by a two-stage synchroniser in its domain, two
edges of its clock after the pin rises. The registers behind the
synchronisers reset synchronously, and every clock gate opens while its
domain is in reset, so the clock must run while a reset is held. The
testbench holds ``rst_n`` low for 3 to 12 ``clk`` cycles and ``apb_rst_n``
for 2 to 20 ``apb_clk`` cycles with both clocks running. Shorter pulses and
resets with a stopped clock were not simulated.

The two resets need no order. The sequence below, which the testbench
follows at power-up, lets the first batch run on the configuration that the
chip writes.

====  ========================================================================
Step  Action
====  ========================================================================
1     Start ``clk`` and ``apb_clk``, with ``rst_n`` and ``apb_rst_n`` low and
      ``test_mode`` and ``scan_en`` low.
2     Release ``apb_rst_n``.
3     Release ``rst_n``. It may also be released after step 4.
4     Write the configuration registers and set CTRL.APPLY (section 6).
5     Read STATUS until it is 0, which shows BUSY and CORE_WAIT both clear.
      While the core is in reset it reads 0x3.
6     Start the pixel and prior streams at a frame start.
====  ========================================================================

5.2 Each reset alone
--------------------

Either reset may be asserted alone in mid-traffic. The effect of each is
summarised below, and the MPIC Interface document (section 9) gives it in
full.

==============  ==============================================================
Reset           Effect
==============  ==============================================================
``rst_n``       ``pix_ready``, ``prior_ready`` and ``res_valid`` fall at
                assertion. The stream position and the batches in the block
                are lost. The APB registers and the applied set are kept.
                After release the core takes the applied set again, and
                ``pix_ready`` and ``prior_ready`` stay low until it holds it.
                Upstream must restart both streams at a frame start.
``apb_rst_n``   ``apb_ready`` falls at assertion and no transfer is accepted.
                The registers return to their reset values. The core keeps
                its configuration, and traffic continues. A transfer that
                is open runs to its end, within the limits given in the
                MPIC Interface document (section 9).
==============  ==============================================================

While ``test_mode`` is high both internal resets are held inactive, so the
reset pins do not disturb scan shift and capture.

6 Configuration
===============

Configuration is written over APB and takes effect only when it is applied.
An APB transfer takes two ``apb_clk`` cycles, with no wait state outside
reset. The
registers are listed in the MPIC Interface document (section 7.2). The
sequence below changes the configuration, with or without traffic.

====  ========================================================================
Step  Action
====  ========================================================================
1     Write ROW_WIDTH, DAMP and CAL0 to CAL3 as needed.
2     Write 1 to CTRL.APPLY with ``apb_strb[0]`` set. The registers are
      copied into the applied set, and STATUS.BUSY rises.
3     Read STATUS until BUSY is 0. With the core out of reset this takes
      six to eight ``apb_clk`` cycles at the nominal clock frequencies.
====  ========================================================================

Every batch whose first beat transfers after BUSY has been read as 0 uses
the applied values. A batch never mixes two configurations, and the
transfer time does not enter the latency. A new row width should be applied
between frames. An apply while a transfer is open is remembered and
delivered when the transfer closes. STATUS.CORE_WAIT is 1 while the core
is in reset and until it holds its first configuration after the reset.

7 Data flow
===========

7.1 Input streams
-----------------

A pixel or prior beat transfers at every edge at which its valid and ready
are both high, stalled edges included. Both ready outputs are registers.
Neither valid may wait for the other stream's ready, so upstream must serve
the two streams independently. The prior stream may run up to 16 samples
ahead of the pixels without being throttled. Rows carry no marker, and the
block counts beats from the first beat after the core leaves reset.

7.2 Stall and skid
------------------

The result port has no handshake. The downstream filter takes a beat at
every edge at which ``res_valid`` is high, and it requests a stall by
driving ``res_ready`` low. ``res_ready`` is registered into ``stall_q``,
and at every edge at which ``stall_q`` is high the loader, interpolator,
sequencer, tiles and collector hold their state. ``res_valid`` is cleared at
those edges while ``res_data`` holds. The input ports and their ready
registers are not stopped. The edges of a stall are listed below.

==========  ==================================================================
Edge        Event
==========  ==================================================================
t           ``res_ready`` is sampled low and ``stall_q`` rises. The output
            register loads its last beat before the stall.
t + 1       First stalled edge. ``res_valid`` is cleared.
u           ``res_ready`` is sampled high again and ``stall_q`` falls.
u + 1       First advancing edge. The next beat is loaded.
==========  ==================================================================

The filter therefore sees ``res_valid`` high in the cycle in which it drives
``res_ready`` low and in at most one cycle after it. These two beats are
what its two beats of skid absorb. No beat is repeated or lost.

7.3 Latency and throughput
--------------------------

An advancing edge is a rising edge of ``clk`` at which ``stall_q`` is low.
The latency runs from the edge that transfers a batch's sixteenth pixel beat
to the edge that loads the batch's first result beat into the output
register, and it is counted in advancing edges. Beat k of the batch, which
comes from tile k, is loaded k advancing edges later. The loader holds a
sixteenth beat at ``pix_ready`` until the tiles will be free, so an early
batch waits at the port rather than inside the block. The figures at five
lanes are listed below.

==========================  ============================
Quantity                    Value at five lanes
==========================  ============================
batch time B                208 cycles
latency                     212 advancing edges (B + 4)
throughput at 1.125 GHz     86.5 Mpixel/s
==========================  ============================

The sign-off runs of both levels on runs 41 and 42 measured a batch time
of 208 cycles and a latency of 212 advancing edges on the testbench, with
a spread of 0 over its batches. Counted in cycles of
``clk``, the latency grows by the number of stalled edges within it.

8 Power
=======

8.1 Supply pins and grid
------------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins
are M9 straps 1.6 um wide that run north to south over the whole die, a
``VDD`` and a ``VSS`` strap every 25 um. M8 straps of the same width and
pitch cross them, and M6 and M7 straps every 10.8 um join the mesh to the
M5 straps of the tiles and of the top. The chip feeds the M9 straps from
its bumps.

8.2 Bump sites assumed
----------------------

The static IR analysis of the top feeds each rail at bump sites 50 um apart
on a square grid, with the grids of the two rails offset by 25 um in x and
y. Each bump is a 16 um pad over one M9 strap of its rail and feeds that
strap at four points 4 um apart. On the routed top of run 42 that gives 60
bumps and 240 feed points on each rail. ``scripts/bump_sources.py`` writes
these points from the routed DEF into ``signoff/mpic_top.bumps.toml``. The
IR figures below hold only for a bump pitch of 50 um per rail or finer.

8.3 IR drop and power
---------------------

The 3% static drop of the specification is shared as 1.0% inside the tile
and 2.0% at the top, since the drops of the two levels add. The figures of
the sign-off runs are listed below.

======================  ===============  ======  =======================
Figure                  Value            Limit   Run
======================  ===============  ======  =======================
tile static IR drop     0.23% (1.6 mV)   1.0%    run 41
top static IR drop      1.54% (10.8 mV)  2.0%    run 42
tile power, TT          4.54 mW                  run 41
top power, TT           75.0 mW                  run 42
======================  ===============  ======  =======================

The top's drop counts each tile at the power of the tile's run, and the
tiles take 72.7 mW of the top's 75.0 mW. Power is taken from the
activity of the testbench's sustained workload. The tile's analysis holds
its M5 pins at the ideal supply.

9 Test
======

Scan is full, with 68 chains. Tile t holds chains 4t to 4t + 3 on
``scan_in`` and ``scan_out``, and the top holds chains 64 to 66 on ``clk``
and chain 67 on ``apb_clk``. No chain mixes the two clocks. The four
flip-flops of the reset synchronisers are the only registers off the
chains. The chain lengths are given in the MPIC Floorplan document
(section 5.2).

For scan shift, ``test_mode`` and ``scan_en`` are held high and both clocks
run at 10 ns. ``scan_en`` opens the clock gates. In functional mode both
are held low. The top's chains are stitched in layout, so
``scan_out[67:64]`` reads 0 in the RTL and in RTL simulations.

10 Simulation
=============

The RTL instantiates the kit clock gate ``ICGx1_ASAP7_75t_L`` inside
``cell_icg``. A simulation of the RTL outside sign-off needs the
behavioural model ``tb/cells/ICGx1_ASAP7_75t_L.sv`` in its file list. With
zero-delay models the gated clocks rise one delta after ``clk``, so a
testbench must change the block's inputs away from the rising edge of their
clock, for example on the falling edge.

11 Hand-off views
=================

11.1 Files
----------

``make handoff`` builds the views of each level into
``build/handoff/mpic_tile`` and ``build/handoff/mpic_top``. The top's views
are the ones that the chip uses, and the tile's views are those from which
the top was built. The files of a level are listed below.

=======================  ============================================  ============
File                     Content                                       Corner
=======================  ============================================  ============
``LEVEL.gds``            routed layout, streamed from the final DEF    none
                         with the cells' and, at the top, the tile's
                         layouts
``LEVEL.lef``            abstract with outline, pins and obstructions  none
``LEVEL_SS.lib``         timing model                                  SS, 0.63 V,
                                                                       100 C
``LEVEL_TT.lib``         timing model                                  TT, 0.70 V,
                                                                       25 C
``LEVEL_FF.lib``         timing model                                  FF, 0.77 V,
                                                                       0 C
``LEVEL.v``              routed gate-level netlist with scan inserted  none
``LEVEL.spef``           extracted parasitics of the routed level      one rule
                                                                       set
``LEVEL_func.sdc``       functional constraints, plain SDC             SS to FF
``LEVEL_shift.sdc``      scan shift constraints, plain SDC             SS to FF
``MANIFEST.txt``         each file with its corner, mode, size and     none
                         checksum, the commit it was built from, and
                         the read-back figures
=======================  ============================================  ============

Each Liberty model is written in a session that loads its corner alone,
from the routed netlist and its SPEF with propagated clocks. The models
carry no port drivers, since a model would count the driver into every arc.
Since each corner has a session of its own, each view carries its own
corner's delays: in the tile's views of run 41 the first entry of the
rising clock-to-output table of ``res_data[0]`` is 237.4 ps at SS, 174.5 ps
at TT and 139.3 ps at FF.
The LEF is written in the SS session. In the GDS the pins are drawn on
datatype 251 with their names on datatype 2. The manifest is written by
``scripts/handoff_manifest.tcl``.

The ASAP7 platform has one set of extraction rules, so the SPEF holds one
set of parasitics, and the same file serves every corner. The top's
netlist instantiates ``mpic_tile`` as a separate module, so a flat netlist
needs the tile's netlist and SPEF as well.

11.2 Constraints
----------------

The source SDC takes its reference registers from the helper of the
installed sign-off command and cannot be read without it. The handed SDC
of each mode is read on the routed level with the clock tree built and
written out again, so that every port delay names its reference register
with ``-reference_pin`` and every budget is a number. ``make handoff``
then times each mode at SS and FF from the handed files alone, in a
session that loads nothing else, and checks the worst setup and hold
against the flow's (MPIC Project Checks, section 8). In OpenSTA a clock
gate whose enable or test enable is held at 1 passes no rising edge, so
registers behind such gates are left untimed (17 at the top in ``func``,
every register in ``shift``). An integrator who times the block in
OpenSTA must read the cell library with the gates' falling-edge condition
removed, as the read-back does and its manifest explains.

11.3 Release 1.1
----------------

Release 1.1 changes only the order of each result beat (MPIC block
specification, section 2.5). ``make eco-handoff`` builds its views into
``build/handoff_eco/mpic_tile`` and ``build/handoff_eco/mpic_top``, with
the same files, corners and read-back as release 1.0. The manifest names
the release as an ECO on release 1.0 and gives the checksum of the patch
that the ECO's sources are made with.

The tile's pins, outline and LEF abstract are those of release 1.0, and
its Liberty views are written again from the changed tile. The top's
netlist, placement, wiring, SPEF and SDC are release 1.0's, byte for
byte, and its GDS is merged again with the changed tile's. The top's LEF
is the same as release 1.0's and its Liberty views are written again. A
chip that holds release 1.0 therefore takes release 1.1 by replacing the
top's GDS and Liberty views, and its own timing must be run again with
the new views.

11.4 Release 2.0
----------------

Release 2.0 is the six-lane derivative of release 1.1: each tile has six
MAC lanes, so a batch takes B = 192 cycles (93.75 Mpixel/s at 1.125 GHz)
and the latency is B + 4 = 196 advancing edges, the same for every batch.
The ports, their names, widths, edges and layers, the clocks, the resets,
the register map and the stream rules are those of release 1.3, so the
interface description applies unchanged with B = 192. The block and the
tile are larger and are placed and routed anew, so a chip must take the
new abstract and views and redo its floorplan around the block. Both
releases are compared below.

========================  =========================  =========================
Figure                    Release 1.3                Release 2.0
========================  =========================  =========================
MAC lanes per tile        5                          6
Batch time B              208 cycles                 192 cycles
Pixel rate                86.5 Mpixel/s              93.75 Mpixel/s
Latency                   212 edges (B + 4)          196 edges (B + 4)
Die                       584.50 x 266.22 um         601.776 x 277.020 um
Die area                  155,605.6 um2              166,704.0 um2
Tile                      58.70 x 121.50 um          60.858 x 126.900 um
Pin edges and layers      section 2.1                section 2.1, unchanged
Supply mesh (M8, M9)      1.6 um straps, 25 um       2.0 um straps, 25 um
Supply bumps              50 um pitch per rail       50 um pitch per rail
========================  =========================  =========================

``make handoff-2.0`` builds the views of both levels into
``build/handoff_2_0`` with the same files, corners and read-back as
release 1.3, and its manifest names the release as release 1.1 with the
six-lane patch.

12 Limits of the sign-off
=========================

Both levels are signed off: the tile's and the top's whole sign-off runs of
runs 41 and 42 give SIGNOFF PASS, in the recording runs and with the
release bars (``runs/release_1_0.rst``). Timed flat, the whole block meets
setup and hold in both modes at SS and FF, with a worst setup slack of +6.8
ps at SS inside the tiles and a worst hold slack of +6.7 ps at FF in the
top's loader (``runs/flat_timing.rst``).

Several checks were run in part. They are listed below with what they left
out, in the sign-off runs of runs 41 (tile) and 42 (top).

================  ============================================================
Check             What was left out
================  ============================================================
DRC               The kit's deck was run on sampled windows only. In the tile
                  36 of 78 windows are drawn in each run. At the top 319 of
                  1,593 windows are drawn in each run, and two further
                  draws (``--seed 2`` and ``--seed 3``) passed on the closed
                  top. The draws may overlap.
                  Markers of rules that stock blocks also break are not
                  judged (11,066 in 10 rules in the tile, 150,844 in 17 rules at the
                  top).
LVS               The kit has no LVS deck. The metal and vias of the GDS were
                  traced to the pins of the cells and tiles, and no device
                  was extracted.
Equivalence       Not a full proof. In the tile 1,059 of 10,513 compare
                  points, and at the top 31 of 11,223, rest on 20,000 random
                  cycles of simulation. Equivalence is checked with
                  ``scan_en`` at 0 and leaves the scan outputs out. The scan
                  shift through all 68 chains is a separate gate-level
                  simulation, which passed.
Timing            The top's sign-off times the tiles by their Liberty views.
                  Timing across the hierarchy rests on the flat timing run of
                  the project (``runs/flat_timing.rst``).
Power and IR      The activity comes from a simulation without cell delays,
                  so glitch power is left out. The IR analysis is static.
Antenna           Not applicable, since the kit has no antenna rules.
Crossings         Judged on structure. Gray coding, pulse widths and data
                  stability rest on the testbench.
================  ============================================================
