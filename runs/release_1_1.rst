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

5 Recording runs
================

With the testbench part of the patch in place (commit 970eda7), ``make
eco`` resynthesized the patched RTL alone, since the layout stages' inputs
had not changed, and both ECO levels were signed off whole with
``--record``, one after the other, in the working tree beside the locked
files. The tile's run took 1,991 s and the top's 3,264 s, and the memory
in use peaked at 23.2 GB and 24.9 GB.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS mpic_tile_eco: 28 passed; not applicable: macros, antenna,
                rebuilt, levels, faults, record
   PASS  frozen       3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS mpic_top_eco: 30 passed; not applicable: antenna, rebuilt,
                faults, record

The size of the change against the estimate of section 2 is below.

=====================  =============  ==========  =========
figure                 estimate       goal        measured
=====================  =============  ==========  =========
cells added            130            <= 260      120
cells removed          fillers only   0 logic     0 logic, 1,897 fillers
cells moved            0              0           0
cells resized          none written   none        3 (threshold voltage)
nets rerouted          about 200      <= 400      243
=====================  =============  ==========  =========

The estimate held for cells. The nets rerouted exceed it by 43 and stay
within the goal. Which nets beyond the new cells' and the changed gate
inputs the router took up again was not listed. The three resized cells are the
setup repair of section 4, which keeps each footprint. 1,424 fillers were
placed again in the window after the new cells.

The ``[frozen]`` tables differ from the first plan in two ways. The tile's
table lists no removed filler under ``except``: the frozen check and the
cell figures count logic cells only, and an ``except`` list of the 1,897
fillers was refused as naming cells that match no change. The top's table
starts from release 1.0's netlist and keeps ``ports``, ``netlist`` and
``clock_tree``, because the check refuses a starting DEF that is the final
layout itself. The top's placement, wiring, pins and outline are held
instead by ``make check-eco-top-layout``, which compares its DEF, netlist,
SPEF and SDC with release 1.0's byte for byte.

6 Before and after
==================

Figures of release 1.0 are those of its recording runs, and those of
release 1.1 those of section 5. Flat timing is from ``make checks`` and
``make eco-checks`` (``flat_timing.rst``).

================================  ============  ============
figure                            release 1.0   release 1.1
================================  ============  ============
tile setup slack, SS              +10.9 ps      +10.9 ps
tile hold slack, FF               +10.0 ps      +10.0 ps
tile setup slack, TT              +56.7 ps      +56.3 ps
top setup slack, SS               +35.3 ps      +35.3 ps
top hold slack, FF                +6.6 ps       +6.6 ps
flat setup slack, func SS         +6.8 ps       +6.8 ps
flat hold slack, func FF          +6.7 ps       +6.7 ps
tile power, TT, workload          4.544 mW      4.547 mW
top power, TT, workload           75.01 mW      75.05 mW
tile placed cells                 28,054        28,174
tile utilisation                  62.5%         62.7%
tile SLVT share                   9.5%          9.6%
================================  ============  ============

The worst paths are the same paths as in release 1.0, away from the
result register. The bench workload swaps no beat, so the power figures
differ only by the new cells' leakage and the toggles of their inputs.

7 Release runs
==============

7.1 make signoff in one call
----------------------------

``make signoff`` was run as one call in a fresh clone of commit 59ad800
placed beside the locked files, with ``build/`` a link to an empty folder
and nothing else running. It rebuilt release 1.0 and the ECO, handed both
off, ran the four whole sign-off runs one at a time (release 1.0's tile
and top, then the ECO's tile and top), and the checks of both releases.
It ended with exit status 0 after 9,633 s (2 h 40 min). The memory in
use, sampled every 20 s, peaked at 26.4 GB. The lines of the call,
shortened, are below.

.. code-block:: text

   PASS: build/handoff/mpic_tile/MANIFEST.txt
   PASS: build/handoff/mpic_top/MANIFEST.txt
   SIGNOFF PASS mpic_tile: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, goals, faults
   SIGNOFF PASS mpic_top: 30 passed; not applicable: frozen, antenna, rebuilt,
                faults
   PASS: build/handoff_eco/mpic_tile/MANIFEST.txt
   PASS: build/handoff_eco/mpic_top/MANIFEST.txt
   PASS  frozen       5 of 5 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mpic_tile_eco: 29 passed; not applicable: macros, antenna,
                rebuilt, levels, faults
   PASS  frozen       3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS mpic_top_eco: 31 passed; not applicable: antenna, rebuilt,
                faults
   (release 1.0)  SLVT 9.5% and 20.7%, utilisation 62.5%, four-state,
                  4 and 68 chains, flat timing: every line PASS
   (release 1.1)  SLVT 9.6% and 20.7%, utilisation 62.7%, four-state,
                  4 and 68 chains, flat timing: every line PASS
   PASS: build/mpic_top_eco/final holds release 1.0's top layout, netlist,
         parasitics and SDC

The rebuilt files of release 1.0 are the same, byte for byte, as those of
section 3, and the ECO tile's synthesized and final netlists, DEF and SPEF
the same as those of section 4. Each run compared its figures with
``signoff.csv`` and passed ``record``.

7.2 Release runs
----------------

Both ECO configurations were then run with ``--release`` in the same
clone, on the same build. The top's run went first. The tile's started
once the top's had run 1,200 s and the memory in use had stayed under
15 GB for a minute (1,241 s after), so that the two ran side by side only
while the top's DRC windows ran. The memory in use peaked at 35.1 GB. The
top's ``levels`` check read the ECO tile's run of ``make signoff``, on the
same GDS and RTL. Both compared their figures with the record.

.. code-block:: text

   signoff run signoff/mpic_top_eco.toml --release     (3,077 s)
   PASS  frozen       3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS mpic_top_eco: 31 passed; not applicable: antenna, rebuilt,
                faults

   signoff run signoff/mpic_tile_eco.toml --release    (2,146 s)
   PASS  frozen       5 of 5 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mpic_tile_eco: 29 passed; not applicable: macros, antenna,
                rebuilt, levels, faults

8 Open and unchecked
====================

- CI took 2,000 s on commit ec64058 with both releases' function groups
  whole, over its aim of about 20 minutes. From commit ee21400 it runs
  release 1.0's frozen groups as lock, design and bench only, and on
  b412004, in a fresh clone with an empty HOME, it took 1,127 s with 10
  targets passed.
- The frozen tables are not those first planned (section 5): no filler is
  listed under ``except``, and the top's placement and wiring are held by
  the project's byte check rather than by the frozen check.
- The workload swaps no beat, so power is measured without the swapped
  order. Two of the tile's 50 drawn mutants fall in the order logic, and no
  other draw was run.
- The bench's runs took 40.5 s (tile) and 48.9 s (top) in the recording
  runs, over the 40 s that the sign-off advises for its gate-level and
  mutant runs. No check failed on it.
- DRC was judged on the sign-off's draw of windows only (36 of 78 in the
  tile, 319 of 1,593 at the top), and LVS traces metal to pins, as in
  release 1.0.
