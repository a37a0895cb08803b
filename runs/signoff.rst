..
   ===========================================================================
   signoff.rst            whole sign-off runs of both levels and own checks
   ===========================================================================

###########################################
Sign-off record
###########################################

Both levels were signed off whole, the tile first and then the top, on
the routed levels of runs 21 and 22 of ``table.rst`` (commit 1ed0fdd), in
both modes at SS, TT and FF, each run with ``--record``: the tile with
the configuration of commit 1ed0fdd and ``signoff/pending``, the top with
that of commit 4617486, which adds its bump feed points. Their figures are
in ``signoff.csv``. The excerpts below are the check lines that each run
printed, shortened to the verdict, and the notes that say what a check
left out.

1 mpic_tile
===========

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, equiv,
         parasitics, electrical, corners, lvs, routing, constrained, clocks,
         exceptions, sdc, bench, coverage, drc, gatesim, mutants, power,
         ir, rtl
   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.00392 ns (at least 0), load_data[7] to
         u_input.u_shadow.g_group[0].bank[7]$_DFF_P_/D; 41 of 7090 endpoints
         miss, by 0.05764 ns in all [open: ...]
   N/A   frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN mpic_tile (not signed off): 25 passed; open: slack

Figures of the run:

=================================  ===================================
figure                             value
=================================  ===================================
setup slack, worst (func SS)       -3.9 ps (open, ``signoff/pending``)
hold slack, worst (func FF)        +0.3 ps
setup slack at TT, FF              +35.8 ps, +53.6 ps
clock latency, skew                185.3 ps, 13.2 ps
static IR drop                     0.19% (1.3 mV), limit 1.0%
power at TT, bench workload        4.57 mW
line and branch coverage           100.0%, 98.4%
mutants killed (all, control)      96.7%, 90.0%
placed cells, wire                 28,537, 139,045 um
=================================  ===================================

What the checks left out, as their notes say:

- ``drc`` ran the kit's deck on 36 of the tile's 78 windows, a draw that
  ``--seed`` changes; 10,932 markers in 10 rules that stock blocks also
  break are not judged. Three further draws (``--seed`` 2, 3 and 4,
  ``--only drc``) passed as well.
- ``lvs``: the kit has no LVS deck; the GDS's metal and vias were traced
  to the cells' pins, and no device was extracted.
- ``rtl`` is not a full proof: 1,059 of 10,513 compare points rest on
  20,000 random cycles. ``equiv`` compares with ``scan_en`` at 0 and
  leaves the scan outputs out; the scan shift is the project's own check
  below.
- ``power`` takes its activity from a run without cell delays, so glitch
  power is left out. ``ir`` is static, with the supplies ideal at the
  tile's eleven M5 pin shapes of each rail.
- ``antenna`` is not applicable: the kit has no antenna rules.

2 mpic_top
==========

.. code-block:: text

   PASS  lock, size, structure, equiv, design, rtl, bench, gatesim,
         placement, crossings, coverage, grid, macros, power, parasitics,
         electrical, slack, corners, exceptions, clocks, constrained, sdc,
         lvs, routing, ir, mutants, drc, goals
   OPEN  levels       0 of 1 items passed
         fail mpic_tile: build/signoff/mpic_tile/report.json says OPEN
         [open: listed at the block's level]
   N/A   frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN mpic_top (not signed off): 28 passed; open: levels

The top meets every check of its own. ``levels`` stays open while the
tile carries its open item. Figures of the run:

=================================  ===================================
figure                             value
=================================  ===================================
setup slack, worst (func SS)       +26.5 ps
hold slack, worst (func FF)        +8.5 ps
setup slack at TT, FF              +126.3 ps, +167.4 ps
clock latency, skew                370.7 ps, 36.9 ps
port registers' spread             23.0 ps, limit 44.45 ps
static IR drop                     1.55% (10.8 mV), limit 2.0%
power at TT, bench workload        75.4 mW, the tiles 73.1 mW of it
throughput, latency overhead       86.5 Mpixel/s, 4 cycles, spread 0
line and branch coverage           99.6%, 98.4%
mutants killed (all, control)      93.3%, 90.0%
crossings listed                   164
placed cells, wire                 12,773, 387,435 um
=================================  ===================================

What the checks left out, as their notes say:

- ``slack`` times each tile by its Liberty views, not flat; the flat run of
  both levels is the project's own (``flat_timing.rst``).
- ``ir`` feeds each rail at 240 points, 4 under each of 60 bump pads
  (``signoff/mpic_top.bumps.toml``, generated by
  ``scripts/bump_sources.py``); each tile counts with its own run's
  4.569 mW. Fed over the whole length of every M9 strap instead, an earlier
  run read 1.12%.
- ``drc`` ran on 319 of the die's 1,593 windows; 147,420 markers in 16
  rules that stock blocks also break are not judged. No other draw was run
  at the top.
- ``rtl`` rests 30 of 11,223 compare points on 20,000 random cycles, all
  in the interpolator's weighting register. ``crossings`` judges structure
  only: Gray coding, pulse widths and data stability are left to the bench.
- ``lvs`` traces metal and vias to the cells' and tiles' pins; the kit has
  no LVS deck.
- The surviving mutants 12, 31, 92 and 102 have their verdicts in the
  verification plan, section 7.


3 The project's own checks
==========================

Run on the same routed levels with ``CHECK_STAGE=final``:

.. code-block:: text

   PASS: SLVT share of mpic_tile 8.8%, at most 32%
   PASS: SLVT share of mpic_top 19.0%, at most 32%
   PASS: utilisation of mpic_tile 63.8%, within 55 to 70%
   PASS: control outputs known at 3189 core and 558 APB edges
   PASS: 4 chains of mpic_tile shift the pattern in their length
   PASS: 68 chains of mpic_top shift the pattern in their length
   PASS: flat timing in every mode and corner

The flat timing figures are in ``flat_timing.rst``. Each check was seen
to refuse its bad input from ``tests/cases`` (``make test-checks``).
