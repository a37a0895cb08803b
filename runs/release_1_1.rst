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

3 Release 1.0 rebuilt
=====================

The files that build release 1.0 keep their content, and the ECO's
sources are made under ``build/eco/src`` by applying
``eco/nearer_return_first.patch`` to copies of ``rtl/`` and ``tb/``.
``make gds views`` was run on an empty build folder once at commit 98fdf51
and once at commit 11b65fc, which holds the ECO stage, each with 8
threads (7 min 15 s and 7 min 41 s). The two builds are the same, byte for byte, in every file compared
below, and so are the tile's LEF and the Liberty views compared (tile SS
and FF, top SS).

==================================  =================
file                                SHA-256, first 16
==================================  =================
``mpic_tile/synth/mpic_tile.v``     4cabaf5cc40a9b6c
``mpic_tile/final/mpic_tile.v``     59ca4b0073c3cee6
``mpic_tile/final/mpic_tile.def``   09fad1b10bedd5bb
``mpic_tile/final/mpic_tile.spef``  a399187113cc4fde
``mpic_top/synth/mpic_top.v``       a4d1a698ea4a9b35
``mpic_top/final/mpic_top.v``       6b85c4efe9888e5e
``mpic_top/final/mpic_top.def``     6281fcc15eefb60a
``mpic_top/final/mpic_top.spef``    8c0a5ade09a60c69
==================================  =================

4 ECO stage
===========

``make eco`` took 4 min 6 s with the patched RTL, on release 1.0's routed
tile rebuilt in section 3. The stage traced the 64 reset gates in front of
``u_update.u_result`` to the parameter registers, synthesized the order
rule on their input nets (120 cells), and cleared a window of 40.47 to
57.32 um by 110.94 to 122.88 um beside the gates of fillers. The lines of
its log are below.

.. code-block:: text

   inserted 120 cells and 120 nets on 64 result bits
   window 40.47 110.94 57.32 122.88 um: 1897 fillers of 52.5 um2 removed for 13.5 um2 of new cells
   [WARNING DPL-9537] On the routed layout 42 cell(s) moved over 12 rows, eco_order_2 by 6.8 um
   [INFO DRT-0199]   Number of violations = 0.
   changed, SS: setup -2.5 ps, hold 24.5 ps
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   repaired, SS: setup 6.8 ps, hold 24.5 ps
   repaired, FF: setup 61.9 ps, hold 10.6 ps
   [INFO DPL-0001] Placed 1424 filler instances.

Every release cell was locked during legalization, so the 42 cells that
moved are new ones. The extracted timing after the route missed setup at
SS by 2.5 ps on three endpoints of the phasor's theta register, whose
paths from ``param[0]`` now also drive the range compare. The stage's
repair then swapped the threshold voltage of three cells on that path,
with their footprints kept, and setup came back to +6.8 ps. Hold needed
no repair. The stage ends with 28,174 cells against release 1.0's 28,054,
62.7% utilisation and 9.6% SLVT.

Release 1.0's GDS, final, view and GDS merge scripts then ran unchanged on
the ECO tile. Its LEF is the same as release 1.0's, byte for byte. The top
takes release 1.0's final netlist, DEF, SPEF and SDC, and its GDS is
merged again with the ECO tile's. Its LEF is release 1.0's too, and its
Liberty views are written again from the ECO tile's views.

The new cells are drawn in red in ``runs/mpic_tile_eco_window.png``.
