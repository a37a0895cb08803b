..
   ===========================================================================
   release_1_0.rst        release 1.0, clean-clone runs
   ===========================================================================

###########################################
Release 1.0
###########################################

1 Release
=========

Release 1.0 is commit 98fdf51. It differs from commit
1e4efeb, from which ``make signoff`` rebuilt every level, only in
``runs/signoff.csv``, which the recording runs of section 3 renewed, so
every file that the build reads is the same in both. The closed levels
are runs 41 (tile) and 42 (top) of ``table.rst``: the clean rebuild gave
the same tile and top netlists and the same top DEF as the working tree's
runs, byte for byte.

2 make signoff
==============

``make signoff`` was started in a fresh clone of commit 1e4efeb with
``build/`` a link to an empty folder. It rebuilt both levels to GDS, built
and read back the hand-off, and ran the tile's whole sign-off and the
project's checks, all of which passed. It ended after 3,223 s with one
step failed: the top's sign-off was killed by the kernel for lack of
memory, because two recording runs and a DRC draw had been started beside
it. The top was signed off on the same build in the runs of sections 3
and 4. The lines of the run are below.

.. code-block:: text

   PASS: mpic_tile func SS: setup and hold within 0.1 ps of the flow
   PASS: mpic_tile func SS: OpenSTA within the bounds of delay calculation and reference registers
   ... (the same two lines for func FF, shift SS and shift FF)
   PASS: build/handoff/mpic_tile/MANIFEST.txt
   PASS: mpic_top func SS: setup and hold within 0.1 ps of the flow
   ... (the same for every mode and corner of the top)
   PASS: build/handoff/mpic_top/MANIFEST.txt
   SIGNOFF PASS mpic_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
                rebuilt, levels, goals, faults
   Killed                                   (the top's sign-off, after its routing check)
   PASS: SLVT share of mpic_tile 9.5%, at most 32%
   PASS: SLVT share of mpic_top 20.7%, at most 32%
   PASS: utilisation of mpic_tile 62.5%, within 55 to 70%
   PASS: control outputs known at 3189 core and 558 APB edges
   PASS: 4 chains of mpic_tile shift the pattern in their length
   PASS: 68 chains of mpic_top shift the pattern in their length
   PASS: flat func SS (propagated clocks)
   PASS: flat func FF (propagated clocks)
   PASS: flat shift SS (propagated clocks)
   PASS: flat shift FF (propagated clocks)
   PASS: flat timing in every mode and corner
   make signoff: 1 of 3 steps failed

Before it was killed, the top's sign-off had passed 24 checks, slack,
clocks, electrical, ir and lvs among them. ``lock`` reads not applicable
in a clone that has no locked files beside it; the runs below were made
in a clone that has them.

3 Recording runs
================

Whole runs of each level with ``--record`` were then made on the same
build, in a clean clone of 1e4efeb placed beside the locked files, so that
``lock`` compares them. They renewed ``runs/signoff.csv``, which the
release commit carries, and their figures are in ``signoff.rst``. A DRC
draw of the top (``--only drc --seed 2``) ran on the same layout in the
working tree beside them.

.. code-block:: text

   SIGNOFF PASS mpic_tile: 26 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, goals, faults, record
   SIGNOFF PASS mpic_top: 29 passed; not applicable: frozen, antenna, rebuilt,
                faults, record
   PASS  drc          3 of 3 items passed (mpic_top, --seed 2, 319 of 1593 windows)

The top's run took 2,977 s to its DRC check with the tile's run and the
DRC draw beside it. The recording and release runs cannot be one: the
sign-off command compares a release run's figures with the record and
refuses ``--release`` together with ``--record``.

4 Release runs
==============

Both levels were then run with the release bars in a clean clone of the
release commit 98fdf51, beside the locked files, on the same build. The
tile's run and the top's ran side by side; the top's ``levels`` check read
the tile's verdict from the run of ``make signoff``, on the same GDS and
RTL. Both compared their figures with the renewed record.

.. code-block:: text

   signoff run signoff/mpic_tile.toml --release    (1,575 s)
   PASS  lock, placement, size, structure, design, lvs, crossings, grid,
         routing, equiv, electrical, parasitics, slack, corners, constrained,
         clocks, exceptions, sdc, bench, coverage, power, ir, drc, gatesim,
         mutants, rtl
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mpic_tile: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, goals, faults

   signoff run signoff/mpic_top.toml --release     (2,154 s)
   PASS  lock, size, structure, design, equiv, placement, bench, coverage,
         lvs, electrical, parasitics, corners, slack, crossings, rtl, power,
         grid, exceptions, clocks, constrained, sdc, gatesim, macros, ir,
         routing, mutants, drc, levels, goals
   PASS  record       20 of 20 items passed
   SIGNOFF PASS mpic_top: 30 passed; not applicable: frozen, antenna, rebuilt,
                faults

5 Open at release
=================

Nothing is open in either level's sign-off, and ``signoff/pending`` is
empty. Two things were not done in full. ``make signoff`` has not given
both levels' verdicts in one uninterrupted call, since its top step was
killed for memory (section 2); the top passed in the runs of sections 3
and 4 on the byte-identical build. At the top, one DRC draw beyond the
sign-off's own (``--seed 2``) passed, and a second (``--seed 3``) was
stopped unfinished.

Both were done after the release, in section 6.

6 After release
===============

6.1 make signoff in one call
----------------------------

``make signoff`` was run again as one call, with nothing else running on
the machine, in a fresh clone of commit 1de2a86 placed beside the locked
files, with ``build/`` a link to an empty folder. Commit 1de2a86 differs
from the release commit 98fdf51 in documents only (``README.md``,
``doc/checks.rst``, ``doc/integration.rst``, ``runs/``), none of which the
build reads. The call ended with exit status 0 after 2,921 s (48 min 41 s
of wall clock, 852% of one core on average). The machine's memory in use,
sampled every 20 s, peaked at 29,124 MiB (``free -m``), during the top's sign-off.

The rebuilt tile and top netlists and DEFs are the same, byte for byte, as
those of runs 41 and 42; the GDS files differ only in the time stamps that
streaming writes. The lines of the run, shortened, are below.

.. code-block:: text

   PASS: build/handoff/mpic_tile/MANIFEST.txt
   PASS: build/handoff/mpic_top/MANIFEST.txt
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mpic_tile: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, goals, faults
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS mpic_top: 30 passed; not applicable: frozen, antenna, rebuilt,
                faults
   PASS: SLVT share of mpic_tile 9.5%, at most 32%
   PASS: SLVT share of mpic_top 20.7%, at most 32%
   PASS: utilisation of mpic_tile 62.5%, within 55 to 70%
   PASS: control outputs known at 3189 core and 558 APB edges
   PASS: 4 chains of mpic_tile shift the pattern in their length
   PASS: 68 chains of mpic_top shift the pattern in their length
   PASS: flat func SS (propagated clocks)
   PASS: flat func FF (propagated clocks)
   PASS: flat shift SS (propagated clocks)
   PASS: flat shift FF (propagated clocks)
   PASS: flat timing in every mode and corner

The sign-off figures are those of ``signoff.rst``: tile setup +10.9 ps at
SS and hold +10.0 ps at FF, top setup +35.3 ps and hold +6.6 ps, power
4.54 mW and 75.0 mW. Timed flat, the worst setup slack is +6.8 ps (func
SS) and the worst hold slack +6.7 ps (func FF); ``clk`` has 61.8 ps of skew
and 456.6 ps of insertion delay at SS. With the clone beside the locked
files, ``lock`` passed in both runs, and each run compared its figures with
``signoff.csv`` (``record``), which is why the levels count 27 and 30
checks here against 26 and 29 in the recording runs, which write the record
instead.

6.2 Third DRC draw at the top
-----------------------------

After that call, a further DRC draw of the top ran alone on its layout:
``signoff run signoff/mpic_top.toml --only drc --seed 3 -j 14`` with an
``--out`` of its own. It took 1,024 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1021 s
         note: the deck ran on 319 of the die's 1593 windows; --seed draws others
         note: 153738 markers lie in 17 rules that stock blocks break too, and are not judged

With the sign-off's own draw and the ``--seed 2`` draw of section 3, three
draws of 319 windows each have passed at the top. The draws are made
independently and may overlap, so they cover fewer than 957 distinct
windows; how many was not counted.

