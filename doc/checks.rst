..
   ===========================================================================
   checks.rst             project checks beside sign-off
   ===========================================================================

###########################################
MPIC Project Checks
###########################################

1 Design
========

MPIC has two levels, the top ``mpic_top`` and sixteen instances
``u_tile_0`` to ``u_tile_15`` of the hardened tile ``mpic_tile``. The
sign-off command judges each level on its own and times the top against the
tile's Liberty view. Five targets of the specification are left to the
project's own scripts: the SLVT share of each level, the utilisation of the
tile, control outputs that are never unknown after reset, scan shift through
every chain, and timing, skew and insertion delay across both levels.

Each check ends with one line that starts with ``PASS`` or ``FAIL`` and
exits non-zero on a failure. A missing input, a report line that the script
cannot parse, a crash or a time-out also ends in ``FAIL``. Every check has a
bad input in ``tests/cases/`` that it must refuse.

2 Running the checks
====================

The checks are make targets. They read the stage named by ``CHECK_STAGE``
(``detail_place`` until the levels are routed) and write their logs under
``build/checks``. They do not build the stages they read, so the layout
stages must have run first. The targets are listed below.

=========================  ====================================================
Target                     Checks
=========================  ====================================================
``check-vt-share``         SLVT share of the tile and of the top's own cells
``check-utilisation``      cell area of the placed tile over its core area
``check-four-state``       control outputs of ``mpic_top`` in the RTL
``check-scan-shift``       every chain of the tile and of the top, gate level
``check-flat-timing``      both levels as one netlist, two modes, SS and FF
``checks``                 all of the above
``test-checks``            each check against its bad input
=========================  ====================================================

``check-scan-shift-top`` reads the tile's netlist at ``TILE_STAGE``, which
defaults to ``CHECK_STAGE``.

3 SLVT share
============

The script reads the level's DEF at the chosen stage and counts standard
cells by the suffix of their master (``_R``, ``_L``, ``_SL``). Taps, fill
and decap cells are left out, which makes the share slightly higher than
over all instances. At the top, the tile instances are left out as well,
since each tile is counted in its own run. A master of no known flavour
fails the check. The limit is the specification's, at most 32% SLVT at each
level.

4 Tile utilisation
==================

Utilisation is the area of the tile's standard cells, without taps, fill
and decap, over the core area of its placed DEF. The floorplan sizes the
core from the scan-inserted netlist at 58%, so the check reads 58.0% at
``scan_swap``. Repair and the clock tree add cells after that, and the
figure is reported at every later stage. The check fails outside 55% to
70%, for these reasons:

* Below 55% the core was sized from a netlist other than the one placed, or
  cells were lost. Row rounding alone moves the figure by a few tenths of a
  point, and repair does not shrink the cell area by three points.
* Above 70% the repair has added about a fifth of the scan netlist's area,
  which happens only when it chases a missed clock. The tile routes its
  signals on M2 to M5 only, and it should then be resized rather than
  routed.

5 Four-state simulation
=======================

The testbench ``tests/four_state/four_state_tb.sv`` instantiates the RTL of
``mpic_top`` and runs in the simulator's default four-state mode, so that
every register starts unknown. It holds every input at a defined value
(streams idle, ``res_ready`` high, APB idle, ``test_mode`` and ``scan_en``
low) and runs this sequence:

#. Both resets are asserted before the first clock edge and held for 24
   ``clk`` and 6 ``apb_clk`` cycles, then released apart.
#. ROW_WIDTH (32 pixels), DAMP and CAL0 to CAL3 are written, CTRL.APPLY is
   set, and STATUS is read until BUSY is 0.
#. 64 pixel beats and 32 prior samples are offered with random data. The
   batches are computed and their results leave on the result port, with
   ``res_ready`` low for three cycles in the middle.

The outputs are checked at both edges of their own clock, as listed below.

=================  ===========================================================
Outputs            Checked
=================  ===========================================================
``pix_ready``,     0 at every edge while ``rst_n`` is low, and neither X nor
``prior_ready``,   Z from the sixth ``clk`` edge after ``rst_n`` rises
``res_valid``
``apb_ready``      0 at every edge while ``apb_rst_n`` is low, and neither X
                   nor Z from the fourth ``apb_clk`` edge after it rises
``apb_slverr``     neither X nor Z from the fourth ``apb_clk`` edge after
                   ``apb_rst_n`` rises
=================  ===========================================================

The bad input ``tests/cases/four_state/undriven_res_ready.sv`` releases
``res_ready`` to Z once the checks have started, and the run must fail.

6 Scan shift simulation
=======================

The script ``scripts/scan_shift.tcl`` takes a level and a stage. It reads the
level's netlist (at the top, the tile's netlist as well), reads the chain
lengths from the stitch reports (``chains.rpt`` of ``scan_stitch``), and
writes the bench's parameters and the design instance into ``build/checks``.
The simulation runs the netlist with the PDK's behavioural cell models and
without timing. Those models exist in RVT only, so each LVT and SLVT master
in use gets a generated wrapper of the same ports around its RVT model.

The bench ``scripts/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en``
at 1 and every reset pin inactive, and drives both clocks together at
10 ns. It first flushes every chain with zeros, then shifts in 64 bits: a
walking one, a walking zero, 0101 and 0011, started at a different offset
on each chain. A chain of length L must show bit k of its pattern at
``scan_out`` after the (L + k)th edge, at every edge and on every chain.
SDFH drives only QN, so every flop inverts and a chain of odd length shows
the pattern inverted. The expected polarity therefore assumes that the
stitch adds buffers only. A short, long, cut or swapped chain fails.

The bad input ``tests/cases/scan_shift/cut_chain_2.tcl`` ties the scan
input of the first flop of tile chain 2 to 0 in a copy of the netlist.

7 Flat timing
=============

``scripts/flat_timing.tcl`` reads the ASAP7 Liberty files of one corner in
all three flavours, the tile's netlist and the top's netlist, and links
``mpic_top`` with every ``u_tile_N`` as an instance of the tile's own
netlist, never of its timing view. It reads the tile's SPEF once for each
instance with its path and the top's SPEF, then the mode's SDC, and
propagates the clocks. Each of four runs (``func`` and ``shift``, at SS and
FF) reports the figures below and fails on the limit given.

=====================  ======================================================
Figure                 Fails when
=====================  ======================================================
nets without SPEF      any driver has no parasitics
setup WNS, TNS         WNS below 0
hold WNS, TNS          WNS below 0
latency min, max       the latest late arrival at a flop exceeds 595 ps
skew                   the late arrivals at the flops of one clock spread by
                       more than 100 ps
=====================  ======================================================

Latency is the clock arrival at the clock pin of every flip-flop of the
top and of all sixteen tiles, with the SDC's 5% derates. Skew is taken as
the spread of the late arrivals over all flops of a clock. This is stricter
than the skew of launch and capture pairs, and it covers the whole 100 ps
that is shared between the skew inside a tile, the skew between tile clock
pins and the offset of the top's leaves (MPIC Floorplan and Clocking,
section 4).
Clock gates and latches are not counted. A flop that no clock reaches fails
the run.

Until the levels are routed, ``flat-inputs`` writes each level's netlist and
its placement-estimated parasitics from the same stage database, so that
the two match while the flow is rerun. These estimates leave out the clock
nets and the nets that are held constant, which the check reports as nets
without SPEF, so a run at placement never passes. Before the clock tree is
built, the propagated latencies are those of unbuffered clock nets and mean
nothing. ``FLAT_CLOCKS=ideal`` then gives the data-path slack alone, and
the run still fails, since skew and insertion delay are not measured. Once
the routed netlists and parasitics exist, they are named by
``FLAT_TOP_NETLIST``, ``FLAT_TILE_NETLIST``, ``FLAT_TOP_SPEF`` and
``FLAT_TILE_SPEF``.

The refusal test names a SPEF file that does not exist.

8 Hand-off read-back
====================

``make handoff`` writes each level's SDC of each mode with a literal
reference register on every port delay and reads the handed files back at
SS and FF, once with the place-and-route timer and once with OpenSTA, each
in a session that loads only the handed Liberty, netlist, SPEF and SDC (and
the LEF that the first timer links against). The first must give the
flow's worst setup and hold within 0.1 ps, in two classes, paths to output
ports and all others. OpenSTA is compared with the flow's figures timed
once more with the inputs of a gate that one net drives taken one by one,
because the place-and-route timer counts such inputs as switching together
and OpenSTA does not. It must stay within bounds written in
``scripts/handoff_sta.tcl`` from the known differences of the two timers:
1.5 ps of delay calculation on every class, and on output ports the
spread of the reference register's clock arrival, since OpenSTA takes its
late arrival for setup without pessimism removal. OpenSTA times clock gates
whose enable is held at 1 only from a copy of the cell library without the
gates' falling-edge condition, which the read-back writes in its own work
folder. ``make test-handoff`` gives both timers an SDC with the tile's
output delays changed and must see both refuse it.

9 Release 1.1 levels
====================

Release 1.1 is an ECO on release 1.0's routed tile, and its top keeps
release 1.0's layout. ``make eco-checks`` runs every check above on the
ECO's folders (``build/mpic_tile_eco`` and ``build/mpic_top_eco``), with
the scan shift run reading release 1.0's stitch reports, since the ECO
keeps the chains. Its logs go under ``build/checks_eco``.

One check is added there. ``check-eco-top-layout`` compares the ECO top's
DEF, netlist, SPEF and SDC with release 1.0's, byte for byte, and fails on
any difference or a missing file. It holds the top's placement, wiring,
pins and outline, because the sign-off's frozen check cannot take a
starting layout equal to the final one. ``make test-check-eco-top-layout``
moves one component of a copy of the DEF by one site and must see the check
refuse it.

10 Release 1.2 levels and the earlier releases
===============================================

Release 1.2 swaps thresholds on release 1.1's routed levels and keeps
their chains, layout and clock network. ``make lp-checks`` runs every check
above on its folders (``build/mpic_tile_lp`` and ``build/mpic_top_lp``),
with the scan shift run reading release 1.0's stitch reports; its logs go
under ``build/checks_lp``. ``make handoff`` hands release 1.2 off into
``build/handoff_lp``, and ``make handoff-1.0`` release 1.0 into
``build/handoff``.

``check-release-sums`` rebuilds nothing: it compares the netlists, DEFs
and SPEFs of releases 1.0 and 1.1 in ``build/`` with the SHA-256 sums in
``runs/release_sums.sha256`` (written by ``make release-sums``, committed),
and fails on a missing file, a changed one, an unread line or an empty
list. ``make test-check-release-sums`` gives it a copy of the builds with
the first byte of the ECO tile's DEF changed, and must see it refuse.

The recovery stage judges its own rules (``flow/lib/vt_recover.tcl``):
its last three passes run again on the final list and fail if any swap
breaks a rule. ``make test-recover-transition`` runs the search pass on
release 1.1's tile with the transition bound at 50% of the limit instead
of 90%, and must see the transition rule reject swaps.

11 Release 1.3 levels
=====================

Release 1.3 places and routes the tile again and keeps release 1.2's top.
``make r13-checks`` runs every check above on its folders
(``build/mpic_tile_1_3_lp`` and ``build/mpic_top_1_3``), with the tile's
scan shift run reading release 1.3's stitch report (its chains are
release 1.1's, in release 1.1's order); its logs go under
``build/checks_r13``. ``make handoff`` hands release 1.3 off into
``build/handoff_1_3``; ``make handoff-1.2`` hands off release 1.2.
``check-release-sums`` now compares 28 files, those of releases 1.0 to
1.3 (release 1.3's tile netlist after synthesis, its routed tile's and
top's netlists, DEFs and SPEFs, recorded from a clean build of release
1.3's commit), and prints the count it compared.

Three checks hold release 1.3's tile to release 1.1's interface (design
review, L4); ``make tile-1-3-checks`` runs them, each corner in its own
run:

=========================  ====================================================
Check                      What it does
=========================  ====================================================
abstract                   the LEF abstract equals release 1.1's from its
                           MACRO statement on (``scripts/check_same_abstract.sh``)
port arcs                  every table point of every port arc of the Liberty
                           views at SS and FF against release 1.1's, read at
                           release 1.1's index points: output late arcs,
                           setup and hold requirements and the clock pin's
                           largest latency may not grow, output early arcs
                           and its least latency may not shrink, each by more
                           than 2 ps (``scripts/check_port_arcs.py``)
clock                      mean register clock latency within 10 ps, the
                           spread of register arrivals at most 5 ps above
                           release 1.1's, and the arrival at each of the 417
                           port registers and port clock gates within 2 ps,
                           at SS and FF (``scripts/port_clock_arrivals.tcl``,
                           ``scripts/check_clock_arrivals.py``)
=========================  ====================================================

``make test-tile-1-3-checks`` gives each a bad input and must see it
refuse: a view whose res_data[0] is 3 ps later
(``tests/cases/tile_1_3_checks/slower_output.py``), an abstract with one
pin moved, and arrivals with one port register 3 ps late
(``tests/cases/tile_1_3_checks/arrivals_late.txt``).

12 Results
==========

The checks of ``make signoff`` in a fresh clone of commit 1e4efeb, on the
closed levels of runs 41 and 42, gave the results below. The uninterrupted
``make signoff`` from a fresh clone of commit 1de2a86, which rebuilt the
same netlists and DEFs, gave the same results, line for line.

===========================  ===========================================================  ======
Check                        Result                                                       Verdict
===========================  ===========================================================  ======
SLVT share, tile             9.5% of the tile's cells SLVT                                PASS
SLVT share, top              20.7% of the top's own cells SLVT                            PASS
utilisation, tile            62.5% of the core                                            PASS
four-state                   3189 ``clk`` and 558 ``apb_clk`` edges, no unknown output    PASS
scan shift, tile             4 chains shift the pattern in their length                   PASS
scan shift, top              68 chains shift the pattern in their length                  PASS
flat timing                  func and shift at SS and FF, setup +6.8 ps, hold +6.7 ps     PASS
hand-off read-back           16 read-backs of both levels, two timers                     PASS
===========================  ===========================================================  ======

Each check refused its bad input, as listed below.

===============  =========================================  ===========================================================
Check            Bad input                                  Refusal
===============  =========================================  ===========================================================
SLVT share       ``vt_share/tile_half_slvt.tcl``            SLVT share of ``mpic_tile`` 55.7%, above 32%
utilisation      ``utilisation/tile_half_the_cells.tcl``    utilisation of ``mpic_tile`` 30.3%, outside 55 to 70%
four-state       ``four_state/undriven_res_ready.sv``       2773 unknown control outputs, from 211 ns on
scan shift       ``scan_shift/cut_chain_2.tcl``             chain 2 wrong in 32 bits, ``scan_out`` never changed
flat timing      a missing SPEF file                        the SPEF file is missing, before any timing
hand-off         tile SDC, output delays 1 ps later         setup outputs 1.0 ps off the flow's, limit 0.1 ps
hand-off (STA)   tile SDC, output delays 100 ps later       setup outputs -76.8 ps off, outside -1.5 to 34.3 ps
ECO top layout   ECO top DEF, one component moved a site    ``mpic_top.def`` differs from release 1.0's
release sums     ECO tile DEF, first byte changed           1 of 15 release files differ from their recorded sums
swap transition  transition bound at 50% of the limit       the transition rule rejected 31 swaps
===============  =========================================  ===========================================================

On release 1.1, ``make eco-checks`` in the ``make signoff`` call from a
fresh clone of commit 59ad800 gave the results below. The checks not
listed gave the same results as on release 1.0.

===========================  ===========================================================  ======
Check                        Result                                                       Verdict
===========================  ===========================================================  ======
SLVT share, tile             9.6% of the tile's cells SLVT                                PASS
utilisation, tile            62.7% of the core                                            PASS
flat timing                  func and shift at SS and FF, setup +6.8 ps, hold +6.7 ps     PASS
ECO top layout               DEF, netlist, SPEF and SDC equal to release 1.0's            PASS
hand-off read-back           16 read-backs of both ECO levels, two timers                 PASS
===========================  ===========================================================  ======


13 Release 2.0 levels
=====================

``make r20-checks`` runs every check of section 12 on release 2.0's
folders (``build/mpic_tile_2_0_lp`` and ``build/mpic_top_2_0_lp``), with
the chains of their own stitch reports, and ``make r20-handoff`` hands
the levels off into ``build/handoff_2_0`` and reads them back. Three
checks are the release's own.

=============================  ==============================================================
Check                          What it does
=============================  ==============================================================
``r20-bench-four-state``       The eleven runs of the locked bench on the derivative's RTL in
                               the four-state simulator. A run passes only with status 0 and
                               the bench's ``BENCH PASS``, since the watchdog ends a run with
                               ``BENCH FAIL`` and status 0.
``check-floorplan-2-0``        The floorplan check on the derivative's tile after the scan swap
                               and after placement, and on its top after placement.
``r20-loads-table``            Each tile output's largest extracted load over the sixteen tiles
                               of the routed top, by the flow's extraction and the recording
                               run's, against the load in the tile's constraints. It fails on
                               any load above its constraint, or on an output missing from
                               either side.
=============================  ==============================================================

``make test-r20-bench-four-state`` gives the bench check a run cut short
by a 500 ns watchdog and sees it refuse (1 of 1 runs failed). The
floorplan check keeps its refusal test of section 12. Its scan chain
trace follows clock inverters as well as buffers and inverters, since
the setup repair of release 2.0's top took a clock inverter on a scan
path. The results on the first pass of release 2.0 are in the release
2.0 record, section 5.3.

``make test-r20-loads-table`` gives the loads check a table whose one
output is 0.25 fF above its constraint and sees it refuse (1 of 2
outputs). The results of closure are in the release 2.0 closure record,
section 9.
