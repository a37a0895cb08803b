..
   ===========================================================================
   flat_timing.rst        both levels timed together, routed
   ===========================================================================

###########################################
Flat timing of both levels
###########################################

1 Run
=====

``make check-flat-timing`` with ``CHECK_STAGE=final`` and the ``FLAT_*``
variables of ``make signoff`` links the top's routed netlist with sixteen
copies of the tile's routed netlist, reads the tile's SPEF once for each
instance path and the top's SPEF, and times the whole block with
propagated clocks in ``func`` and ``shift`` at SS and FF. The levels are
the closed ones, the tile of run 41 and the top of run 42 in
``table.rst``. Every run passed:

.. code-block:: text

   PASS: flat func SS (propagated clocks)
   PASS: flat func FF (propagated clocks)
   PASS: flat shift SS (propagated clocks)
   PASS: flat shift FF (propagated clocks)
   PASS: flat timing in every mode and corner

Each run holds 462,786 cells. Every net with a load has parasitics; 462
driver pins have none because nothing reads them, such as spare carry
outputs of adder cells and clock gates whose registers synthesis removed
as unread.

2 Slack
=======

The worst slack over the whole block, and through each group of tile
pins, is listed below (ps).

=====================  =========  =========  ==========  ==========
group                  func SS    func FF    shift SS    shift FF
=====================  =========  =========  ==========  ==========
all, setup             +6.8       +170.8     +5,295.6    +5,624.7
all, hold              +20.4      +6.7       +20.4       +6.7
load bus, setup        +77.3      +287.0     --          --
load bus, hold         +78.0      +40.1      --          --
load enables, setup    +158.0     +466.3     --          --
broadcast, setup       +93.3      +487.6     --          --
broadcast, hold        +151.7     +68.6      --          --
stall, setup           +97.8      +349.3     --          --
stall, hold            +289.1     +164.9     --          --
result, setup          +58.1      +335.9     --          --
result, hold           +178.1     +110.8     --          --
=====================  =========  =========  ==========  ==========

The worst setup path at SS, +6.8 ps, lies inside every tile, from
``g_lane[2].u_lane.u_operand`` to ``g_lane[2].u_lane.u_product``. The
worst hold path at FF, +6.7 ps, lies in the top's loader. Both levels
alone read +10.9 ps of setup (tile) and +6.7 ps of hold (top) in their
sign-off (``signoff.rst``), so the flat setup inside the tiles is 4.1 ps
worse than the tile alone. In the levels of runs 21 and 22 the worst flat
setup was +0.5 ps and the worst flat hold +4.1 ps.

3 Outside delays
================

The run also prints the outside delay that the top takes on each group of
tile pins, in the terms of the tile's port budgets. These figures, and the
budgets derived from them, are given in the floorplan description (port
budgets). Every group stays within its budget at SS and FF.

4 Clocks
========

Insertion is the clock arrival at each register's clock pin from the
``clk`` or ``apb_clk`` port, over the top's registers and all sixteen
tiles' registers (57,826 on ``clk``, 356 on ``apb_clk``). Skew is the
spread of the late arrivals over all of them, which is stricter than the
skew between related pairs. The figures are listed below (ps).

===============================  ==========  ==========  ==========
quantity                         SS          FF          limit
===============================  ==========  ==========  ==========
``clk`` insertion, earliest      339.9       209.4
``clk`` insertion, latest        456.6       281.7       595
``clk`` skew                     61.8        40.2        100
``apb_clk`` insertion, latest    126.8       73.2
``apb_clk`` skew                 8.8         6.6
===============================  ==========  ==========  ==========

The shift mode has the same trees and the same figures. The skew grew from
41.8 ps in the levels of runs 21 and 22, partly because the top's
``pix_ready`` register is now clocked through two late buffers, 39.4 ps
after the mean register arrival at SS (``top_ready_path.rst``).

5 Release 1.1
=============

``make eco-checks`` ran the same flat timing on the ECO tile under release
1.0's top, on the ECO build of ``release_1_1.rst`` (section 4), with
464,706 cells in each run. Every run passed. The figures below are those
that moved (ps). Everything else in sections 2 and 4 is release 1.0's
within 1.2 ps, the skew and insertion delay unchanged at 61.8 ps and
456.6 ps at SS.

=====================  ============  ============
figure                 release 1.0   release 1.1
=====================  ============  ============
all, setup, func SS    +6.8          +6.8
all, hold, func FF     +6.7          +6.7
all, setup, func FF    +170.8        +170.5
result, setup, SS      +58.1         +56.7
result, hold, FF       +110.8        +111.4
broadcast, hold, SS    +151.7        +150.5
=====================  ============  ============
