..
   ===========================================================================
   integration.rst        MPIC integration notes
   ===========================================================================

###########################################
MPIC Integration Notes
###########################################

1 Design
========

``mpic_top`` is a hard block in ASAP7 that contains sixteen instances
``u_tile_0`` to ``u_tile_15`` of the hardened partition ``mpic_tile``. It has
two clock domains, a core domain on ``clk`` and an APB domain on
``apb_clk``, each with its own reset. The ports, registers and stream rules
are given in the MPIC interface description. These notes cover what the
chip needs around the block: clocks, resets, port timing, test access and
the views handed over.

The block returns 16 results every B cycles of ``clk``. The tiles have five
MAC lanes, so B = 208 (86.5 Mpixel/s at 1.125 GHz). The latency from a
batch's sixteenth pixel beat to its first result beat is B + 4 = 212
unstalled cycles, and it does not vary. The downstream depth filter can rely on it for frame
alignment.

2 Pins
======

The pins are placed by function on the edges of the rectangular outline,
whose long axis runs west to east. The placement is listed below.

==========  ===================================================================
Edge        Pins
==========  ===================================================================
west        ``pix_valid``, ``pix_data``, ``pix_ready``, ``prior_valid``,
            ``prior_data``, ``prior_ready``
east        ``res_valid``, ``res_data``, ``res_ready``
north       ``apb_clk``, ``apb_rst_n`` and the other APB pins, above the
            centre column
south       ``clk`` and ``rst_n`` at the centre, ``test_mode``, ``scan_en``,
            ``scan_in``, ``scan_out`` spread along the edge
==========  ===================================================================

Metal layers M1 to M7 carry signals inside the block, and M8 and M9 carry
the supply mesh.

3 Clocks
========

The clocks are listed below. They are asynchronous to each other and are
never timed together.

===========  ======  ==========  =============================================
Clock        Period  Shift mode  Drives
===========  ======  ==========  =============================================
``clk``      889 ps  10 ns       tiles, loader, interpolator, sequencer,
                                 collector, core side of the handshake
``apb_clk``  5 ns    10 ns       APB registers, applied set, APB side of the
                                 handshake
===========  ======  ==========  =============================================

The core clock enters at the south centre and is distributed by a trunk to
the row channel between the tiles, which feeds every tile's clock pin and
the top's own leaves. The insertion delay from the ``clk`` pin to any
register is at most 595 ps at the slow corner, made up of 280 ps to a tile's
clock pin, 280 ps inside the tile and a margin of 35 ps. The skew across the
block is within 100 ps. The chip's clock tree should balance against the
insertion delay measured in the hand-off timing views rather than against
the limit.

Every register of the block sits behind a clock gate that drives at most 64
registers. The test enable of every gate is tied to ``scan_en``.

4 Resets
========

``rst_n`` and ``apb_rst_n`` are active low and asynchronous. Each drives a
two-stage synchroniser clocked by its own domain, which asserts the internal
reset at once and releases it on the second edge after the pin rises. All
other registers reset synchronously from that output, and every clock gate
opens while its domain is in reset, so the clock must run for at least two
edges of the domain while the reset is released. The two resets need no
order between them. What each reset does alone is given in the interface
description.

While ``test_mode`` is high, both internal resets are held inactive, so that
scan shift and capture are not disturbed by the reset pins.

5 Port timing
=============

The port budgets below are the specification's, set against the ideal edge
of the port's clock at the slow corner. A driver of ``BUFx2_ASAP7_75t_R``
and a load of 4 fF are assumed at every port, and ``BUFx4_ASAP7_75t_R`` at
the clock pins.

====================================  ========  ============  ================
Ports                                 Clock     Input delay   Output delay
====================================  ========  ============  ================
``pix_valid``, ``pix_data``,          ``clk``   400 ps
``prior_valid``, ``prior_data``
``res_ready``                         ``clk``   445 ps
``pix_ready``, ``prior_ready``,       ``clk``                 355 ps
``res_valid``, ``res_data``
APB inputs                            apb_clk   2.5 ns
``apb_rdata``, ``apb_ready``,         apb_clk                 2.5 ns
``apb_slverr``
``scan_in``, ``scan_out`` (shift)     both      4.0 ns        4.0 ns
====================================  ========  ============  ================

Every input lands in a register next to its pin, and every output is driven
by a register next to its pin. Three inputs also reach logic in the same
cycle. ``pix_valid`` and ``prior_valid`` reach the clock gates of their input
registers and the next value of their ready registers, and ``res_ready``
decides whether ``pix_ready`` may admit a batch's sixteenth beat. That last
path crosses the block from the east edge to the west edge and is the
tightest port path.

``pix_ready``, ``prior_ready`` and ``res_valid`` pass through one AND gate
with the core's synchronised reset, and ``apb_ready`` through one AND gate
with the APB reset, so that each falls as soon as its reset is asserted.
The reset pins are timed as paths of one period of their own clock to the
synchronisers and to these gates, with no hold check.

The configuration crossing between the domains is bounded to one core
period on every bit, and has no hold check between the unrelated clocks.

6 Test
======

Scan is full and uses 68 chains. Tile t has chains 4t to 4t + 3 on
``scan_in`` and ``scan_out``, and the top has its own four chains at
indices 64 to 67, three on ``clk`` (64 to 66) and one on ``apb_clk`` (67).
No chain mixes the two clocks. The top's chains are stitched in layout, so
``scan_out[67:64]`` reads 0 in the RTL and in its simulations. The four
flip-flops of the reset synchronisers are the only registers off the
chains.

For scan shift, ``test_mode`` and ``scan_en`` are held high and both clocks
run at 10 ns. ``scan_en`` opens every clock gate. In functional mode both
are held low.

7 Simulation
============

The RTL instantiates the kit clock gate ``ICGx1_ASAP7_75t_L`` inside
``cell_icg``. The sign-off bench takes that cell from the kit's library,
while other simulations need the behavioural model ``tb/cells/ICGx1_ASAP7_75t_L.sv``
in their file list. With zero-delay models, gated clocks rise one delta
after ``clk``, so a testbench must change the block's inputs away from the
rising edge of their clock, for example on the falling edge.

8 Hand-off views
================

The views handed over for each level are listed below. The slow corner is SS
at 0.63 V and 100 C, and the fast corner FF.

===============  ============  ===============================================
View             Levels        Content
===============  ============  ===============================================
GDS              top, tile     routed layout, the top with the tiles merged
LEF              top, tile     abstract with outline, pins and obstructions
Liberty          top, tile     timing model at the SS and FF corners
Netlist          top, tile     routed Verilog netlist with scan inserted
SPEF             top, tile     extracted parasitics of the routed design
SDC              top, tile     ``func`` and ``shift`` constraints
===============  ============  ===============================================

Flat timing of the top with its sixteen tiles, from the netlists and SPEF
files of both levels, is the reference for skew and insertion delay across
the hierarchy.
