..
   ===========================================================================
   release_1_1.rst        release 1.1, nearer return first
   ===========================================================================

###########################################
Release 1.1
###########################################

1 Change
========

Release 1.1 loads each tile's result register with the nearer return
first (specification, section 2.5). It is a functional ECO on the routed
tile of release 1.0 (commit 98fdf51), made by the ECO stage of
``eco/eco.mk``. The stage traces the 64 reset gates in front of the result
register, synthesizes the order rule on their input nets, inserts the
cells in sites freed from fillers next to the gates, and routes the
touched nets incrementally. The top keeps release 1.0's netlist,
placement and wiring, and its GDS is merged again with the changed tile.

2 Estimate
==========

The estimate below was written before the first whole sign-off run of
the ECO levels, from the plan's figures and the traced netlist. The stage
itself, and one sign-off run of the tile's frozen, structure and
equivalence checks, had been run on the release database while it was
written.

=====================  =============  ===========================================
figure                 estimate       basis
=====================  =============  ===========================================
cells added            130            one 16-bit compare, two zero tests and 64
                                      two-way selects
cells removed          fillers only   the selects go ahead of the reset gates
cells moved            0              every release cell is locked while the new
                                      cells are legalized
nets rerouted          about 200      64 reset gate inputs and about 130 new nets
=====================  =============  ===========================================

The goals of the ECO tile's sign-off are set from it: at most 260 cells
added, no cell moved and at most 400 nets rerouted.
