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
those of runs 21 and 22 (commit 1ed0fdd). Every run passed:

.. code-block:: text

   PASS: flat func SS (propagated clocks)
   PASS: flat func FF (propagated clocks)
   PASS: flat shift SS (propagated clocks)
   PASS: flat shift FF (propagated clocks)
   PASS: flat timing in every mode and corner

Each run holds 469,365 cells. Every net with a load has parasitics; 391
driver pins have none because nothing reads them, such as spare carry
outputs of adder cells and clock gates whose registers synthesis removed
as unread.

2 Slack
=======

Worst slack over the whole block, and through each group of tile pins
(ps):

=====================  =========  =========  ==========  ==========
group                  func SS    func FF    shift SS    shift FF
=====================  =========  =========  ==========  ==========
all, setup             +0.5       +173.7     +5,125.2    +5,566.9
all, hold              +18.2      +4.1       +18.2       +4.1
load bus, setup        +106.5     +370.3     --          --
load bus, hold         +80.3      +38.0      --          --
load enables, setup    +218.8     +435.5     --          --
broadcast, setup       +133.4     +484.4     --          --
broadcast, hold        +119.5     +55.6      --          --
stall, setup           +120.5     +401.2     --          --
stall, hold            +240.3     +119.3     --          --
collection, setup      +127.8     +403.9     --          --
collection, hold       +129.5     +68.6      --          --
=====================  =========  =========  ==========  ==========

The worst setup path at SS, +0.5 ps, lies inside every tile, from
``u_solve.g_sub_stage[0].u_vsub_in`` to ``u_solve.g_row[0].u_rhs``. The
port paths that the tile alone misses by up to 3.9 ps against its 15%
share (``signoff/pending``) meet by 106.5 ps on the load bus and 133.4 ps
on the broadcast once the top's side is timed in place of the budget.

3 Clocks
========

Insertion is the clock arrival at each register's clock pin from the
``clk`` or ``apb_clk`` port, over the top's registers and all sixteen
tiles' registers (57,826 on ``clk``, 356 on ``apb_clk``). Skew is the
spread of the late arrivals over all of them, which is stricter than the
skew between related pairs (ps).

===============================  ==========  ==========  ==========
quantity                         SS          FF          limit
===============================  ==========  ==========  ==========
``clk`` insertion, earliest      320.7       199.9
``clk`` insertion, latest        419.2       256.9       595
``clk`` skew                     41.8        26.6        100
``apb_clk`` insertion, latest    143.9       82.8
``apb_clk`` skew                 9.1         7.7
===============================  ==========  ==========  ==========

The shift mode has the same trees and the same figures.
