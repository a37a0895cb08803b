..
   ===========================================================================
   verification.rst       MPIC reference model and testbench plan
   ===========================================================================

###########################################
MPIC Verification
###########################################

1 Design
========

The top level is verified by one self-checking testbench, ``mpic_tb``, which
instantiates ``mpic_top`` once as ``dut`` and compares every result beat with
a bit-exact reference model. The model is the package ``mpic_model_pkg``.
Both were written from the MPIC block specification and the MPIC interface
description, without reference to the RTL.

The bench runs in Verilator (``--binary --timing``) and in the four-state
simulator, once for every run name given with ``+test=NAME``. ``+seed=N``
seeds the random stimulus, and ``+period_ns`` sets the period of ``clk``
(0.889 ns if absent). A run passes when its last line is ``BENCH PASS``.
It uses no DPI, writes no file and does not reach inside ``dut``. The lane
count is read from ``mpic_pkg``, and B and the latency are derived from it.

2 Reference model
=================

2.1 Functions
-------------

The package holds rnd, ssat and usat, the quarter-wave table T of
specification section 5.1, the reciprocal table Tr by its formula, the
phasor, one damped Gauss-Newton iteration (specification sections 4.2 to
4.7), the four-iteration fit of one load word (``fit_pixel``) and the
interpolator of one row of prior samples (``interp_row``). All arithmetic is
on 64-bit integers, so no intermediate value wraps.

2.2 Known answers
-----------------

The cases below were worked by hand from the specification. They run at the
start of every bench run and in the stand-alone check
``mpic_model_check``, which also fits 200 noiseless two-return pixels from
perturbed seeds and prints the mean error before and after the fit. That
error is reported and not judged.

==============  ===================================  ================================================
Function        Input                                Result
==============  ===================================  ================================================
rnd             (5, 1), (-5, 1), (-2, 2)             3, -3, -1
sq              128, 8192, 16384                     201, 11585, 16384
phasor          theta = 0x6000                       sin 11585, cos -11585
phase           r = 4096, G = 4096, O = 0xF000       0
rcp             256, 300, 262143                     (65408, 9), (55831, 9), (32800, 18)
interp_row      samples 0, 0, 0, 32, 32, 32          0, 1, 0, 0, 0, 16, 32, 35, 32, 31, 32, 32
fit_pixel       I = Q = 0, a1 = a2 = 0               r1 and r2 returned unchanged
==============  ===================================  ================================================

A second implementation of sections 2 to 5, written separately and not kept
in the repository, agreed with the model on 3,000 random and saturating
pixels and 200 rows.

2.3 Readings of the specification
---------------------------------

The specification states widths that two exact results can exceed. The
model keeps the exact integer in both cases, following specification section
2.1, and the bench marks them as open questions.

* A range column of the Jacobian is -ssat(x, 16). For x at or below -32768
  it is +32768, one above the signed 16-bit range stated in section 4.3.
* The damped diagonal t_a + rnd(t_a lambda, 16) + 256 reaches 131,327 for
  t_a = 65536 and lambda = 65535, above the signed 18-bit range of M stated
  in section 4.5. The value is within the domain of rcp.

Both cases occur in the ``rows_extremes`` run, and the RTL agrees with the
model there.

3 Testbench
===========

3.1 Clocks and stimulus
-----------------------

``clk`` has the period given by ``+period_ns``. ``apb_clk`` has a period of
5.0 ns and a start offset of 1.37 ns plus 0.311 ns for each step of the seed
modulo 7, so that the crossings meet several alignments of the two clocks. Every input changes at a random delay after the rising edge of its
clock, 10% to 35% of the period for the core inputs and 0.3 ns to 1.8 ns for
APB. A beat stays on its port until it transfers, and data is random while
valid is low.

Pixels are made in one of four ways, chosen by the run. Scene pixels are
two returns seen through the scene calibration with a few LSB of noise, with
seeds near the direct return and prior samples from a smooth indirect-light
map. Random pixels and samples have every bit random. Saturating pixels and
samples take each field at its minimum, its maximum or a random value.

Tie pixels test the rounding of the residual (specification section 4.3).
They use a phase gain of 16 and a phase offset of 0x2000 - 75 in every
frequency, lambda 4096, and prior samples of range 1000 and amplitude 0.
The range seed lies within 64 RU of 19,200, so that return 1 is at exactly
45 degrees (sine and cosine 11585) in every frequency. The amplitude seed
a1 is chosen so that I_f 2^18 - a1 11585 and Q_f 2^18 - a1 11585, with I_f
and Q_f rounded down, lie below zero with a 14-bit fraction of 0x2000 plus
one lower bit, or of exactly 0x2000. Every row of the first iteration then
rounds at a tie or just above it. At this low gain a residual one LSB off
moves r1 by about 20 RU, and r1 keeps that error because it stays on one
phase step of 256 RU.

3.2 Checks made in every run
----------------------------

The bench tracks ``stall_q`` from ``res_ready`` and counts advancing edges
from it. The checks below are made at every edge of every run.

==================  ==========================================================
Check               Rule
==================  ==========================================================
Result values       Each batch of 16 beats equals the model's fit under one
                    applied configuration. It is the set of the previous
                    batch or a later one, at least the last set whose
                    STATUS.BUSY was read as 0 before the batch's first beat,
                    and at most the last set applied before that beat.
Latency             Beat k of a batch is loaded B + 4 + k advancing edges
                    after the edge that transfers its sixteenth beat.
Stall               At most one beat follows the cycle in which
                    ``res_ready`` falls.
Result hold         ``res_data`` holds its last beat while ``res_valid`` is
                    low, outside a core reset.
Core reset          ``pix_ready``, ``prior_ready`` and ``res_valid`` are low
                    10 ps after ``rst_n`` falls and at every edge while it
                    is low.
APB reset           ``apb_ready`` is low 10 ps after ``apb_rst_n`` falls.
Unknown values      No ready or valid output is unknown out of reset.
Prior lead          ``prior_ready`` is high while the samples taken lead the
                    latest pixel by at most 16 positions.
First beat          A batch's first beat transfers only after the samples up
                    to min(8b + 10, N - 1) of its row.
APB transfers       A transfer outside reset has no wait state, and
                    ``apb_slverr`` is as expected.
Completion          Every queued pixel transfers and every batch returns
                    within a limit derived from the queue.
Model               The known answers of section 2.2 hold.
==================  ==========================================================

3.3 Figures
-----------

The ``workload`` run prints ``FIGURE batch_cycles N``, the cycles between
the first result beats of consecutive batches from the fifth batch on, and
fails unless every such gap equals B. Every run that returns results prints
``FIGURE latency_cycles N``, the latency of its first batch, and fails if it
differs from B + 4 or exceeds B + 8.

3.4 Watchdog
------------

Every run stops with ``BENCH FAIL`` after 30 us of simulated time, and a
run that waits for traffic fails once the completion limit has passed.

4 Runs
======

The runs are listed below with the plan review findings (R) and second
review cases (S) of the MPIC design review that each covers.

==================  ====================================================  ============
Run                 Stimulus and aim                                      Covers
==================  ====================================================  ============
``workload``        Eight rows of 64 scene pixels at full rate with       R3
                    ``res_ready`` high. Batch time, latency and the
                    activity for power. Each batch's first beat must
                    transfer 4 advancing edges after the previous
                    batch's sixteenth beat.
``stall_sweep``     Twenty batches with three stalls each, of 1, 2 and    R1
                    9 edges, so that each length meets every beat
                    position from -2 to 17 of a batch's return. Then
                    one stall of 300 edges in mid-return.
``stall_random``    ``res_ready`` low for 1 to 12 cycles and high for     R1, R2
                    1 to 31, random fields, both inputs always valid.
``batch_gaps``      Gaps of 0 to 400 cycles before each sixteenth beat.   R3, S1
                    Then four batches whose sixteenth beat is offered
                    into a stall with the tiles idle. Fails unless a
                    sixteenth beat transfers at a stalled edge.
``core_reset``      ``rst_n`` in mid-traffic after ``res_ready`` has      R4, R7, R8
                    been low for 7 cycles, and streams restarted at a
                    frame start with the first beats offered in the
                    first cycle after release. Registers written but
                    not applied before the reset stay out of the core
                    and read back unchanged. A second reset in
                    mid-return, with rows of 16 pixels.
``apb_reset``       Three batches of a 1280-pixel row on the reset        R4, R7
                    values, which the core takes after both resets.
                    Register map, error responses and write strobes.
                    ``apb_rst_n`` in mid-traffic with ``res_ready`` low,
                    an access started in reset that completes after
                    release, reset values read back and traffic kept on
                    the applied set. An APB reset while a transfer is
                    open, whose set the core must then use.
``prior_lead``      Priors alone for 120 cycles, then pixels at about     R5
                    a third of full rate. Then one upstream queue
                    serving rows of 32 pixels, each row's 16 samples
                    ahead of its pixels.
``prior_lag``       Pixels offered 400 cycles before the first prior,     R5, S3
                    priors then at about a quarter rate. Then pixels
                    throttled alone.
``calibration``     Applies at random points of sustained traffic,        R6, S2, S4
                    half of them repeated while the transfer is open.
                    An apply between a batch's first and sixteenth
                    beats. Two applies with the core held in reset,
                    STATUS read as 0x3 between them, and the first
                    batch after release on the second set. Then nine
                    applies on an idle path. BUSY must read 1 until 6
                    ``apb_clk`` cycles after the apply and 0 from 8
                    cycles on, and the reads together show every cycle
                    from 1 to 9.
``rows_extremes``   Rows of 16, 48, 16 and 64 saturating pixels under     row ends,
                    four configurations with gains, offsets and damping   saturation,
                    at 0 and 65535. Then one row of 14 batches of tie     rounding
                    pixels. Tile k of batch m takes the near-tie of bit
                    (m + k) mod 13, so every tile meets every bit, and
                    the last batch takes exact ties.
==================  ====================================================  ============

The sign-off list of runs is ``+test=NAME +seed=N`` for each name above,
with seeds 1 to 10 in the order of the table.

5 Readings used by the bench
============================

Where the documents leave a choice, the bench takes the readings below.

* The requirements allow two beats after ``res_ready`` falls, and the
  interface description states one. The bench holds the design to one.
* The latency is held to exactly B + 4, the interface description's value,
  which is within the bound of B + 8.
* A batch's first beat is accepted "from the second edge after the previous
  batch's start", which the bench reads as 4 advancing edges after the
  previous sixteenth beat, since the sequencer starts at edge 2.
* For the prior lead, the latest pixel includes a beat that transferred at
  the edge before the one checked.
* After an APB reset that meets an open transfer, a batch whose first beat
  transfers more than 20 ``apb_clk`` cycles after the reset asserted must
  use the set of that transfer.
* A transfer "closes six to eight apb_clk cycles after it opens" is read
  as BUSY falling at the 6th to 8th ``apb_clk`` edge after the edge that
  ends the access cycle of the apply. A STATUS read shows BUSY as it stood
  after the edge before the one that ends its setup phase.

6 Results
=========

All ten runs pass on the RTL with five lanes, for seeds 1 to 5 in Verilator,
from random register states in Verilator, and for one seed in the four-state
simulator. The figures are a batch time of 208 cycles and a latency of 212
advancing edges. Each run simulates 4 us to 7 us and takes 1 s to 2.5 s in
Verilator, 17 s for the ten in a row. The sign-off bench check, which runs
four at a time on a shared machine, reports 35 s. Verilator's line coverage
of the ten runs reaches 87% of the RTL lines that it counts.

The whole sign-off runs of the routed levels (``runs/signoff.rst``) add
the figures below. On ``mpic_top`` the sign-off coverage check counts
99.6% of lines and 98.4% of branches, outside constant functions and code
that constants switch off, and its mutant check kills 93.3% of its draw
(90.0% of the control mutants). The surviving mutants are 12, 31, 92 and
102 on the top and 6, 94 and 109 on the tile, each given its verdict in
section 7. The gate-level runs of the sign-off, on the routed netlists,
pass at both levels.

The timed applies and the tie pixels were run in Verilator only, for seeds
1 to 14.

7 Mutant survivors
==================

7.1 Verdicts
------------

The sign-off mutant check on ``mpic_top`` left the six survivors below. A
survivor is either caught by a run written for it or shown to change no
output under any input sequence that the interface allows. Mutants are
numbered as in the check's list. All but mutant 8 sit in one tile
instance, and tile k takes pixel k of every batch. The bench was built on
each mutated design. Mutants 2 and 8 fail the runs named below, and the ten
runs pass with each of the other four.

======  ===============================================  ==============================
Mutant  Change                                           Verdict
======  ===============================================  ==============================
2       Tile 4: bit 10 of the Q residual sum stuck at    Caught by ``rows_extremes``
        0 before its rounding
8       ``request`` stuck at 0 in the closing term of    Caught by ``calibration``
        the configuration handshake
12      Tile 13: tile reset held inactive                Unobservable, section 7.3
31      Tile 9: bit 3 inverted in one stage of the bit   Unobservable, section 7.4
        length of N_11
92      Tile 3: scale register written at solve step 0   Unobservable, section 7.5
        instead of step 1
102     Tile 12: reset pipeline register stuck at its    Unobservable, section 7.3
        released value
======  ===============================================  ==============================

7.2 Caught survivors
--------------------

Mutant 2 changes rnd(x, 14) of a Q residual only where x is negative and
its 14-bit fraction is exactly 0x2400. The residual then rounds down
instead of up. No earlier run met that fraction in tile 4, and the tie
pixels of section 3.1 meet it in every tile and every row.

Mutant 8 ends the closing phase of the handshake as soon as the
acknowledge arrives, so STATUS.BUSY falls 3 ``apb_clk`` cycles after the
apply instead of 6 to 8. The applied set and the core's copy move exactly
as before, so only the BUSY timing shows the fault. The timed applies of
the ``calibration`` run check it.

7.3 Tile reset
--------------

Mutants 12 and 102 leave the reset of one tile inactive for good. Every
register of a tile that has a reset value is a pipeline stage loaded from
the broadcast op at every advancing edge, except the result register.
While ``rst_n`` is low, ``stall_q`` is held low and the sequencer sends the
no-operation op, so these stages take the same values with or without the
tile reset once the work in flight has left them. The op register takes
the no-operation op first, and the other stages lie up to four edges
behind it (the phasor tags, the lanes' control registers and the step
valid flags). The edge from which they match therefore depends on what is
in flight when the reset asserts.

Shadow runs measured it (``tests/cases/reset_shadow``): beside each of the
sixteen tiles, a copy with its reset held inactive took the same inputs,
and every register with a reset value was compared at every edge (19 at
five lanes, 21 at six). Edges are counted from the first edge that sees
the tile's ``rst_n`` low. The results were the same at five and at six
lanes and in all sixteen tiles.

* At the start of a run the copy starts unknown and matched from the
  sixth edge, in every bench run.
* In the two mid-traffic resets of ``core_reset`` (seed 5) it matched from
  the fourth edge (the second and third edges of the tile's own reset,
  which follows ``rst_n`` one advancing edge later). Over seeds 1 to 9 the
  first of them matched from the first to the sixth edge.
* The later resets of ``apb_reset`` and ``calibration`` come with the
  pipeline empty and matched from the first edge.
* After every release all these registers but the result register
  matched at every edge to the end of the run. The result register
  differed until the first result step of a new batch (264 to 410 edges
  after a release), and none of the collector's 378 reads in
  ``core_reset`` saw a difference.

An operation that is in flight when the reset asserts can still finish in
the mutant. It only writes the rows, sums, solve registers and parameters,
and every batch writes each of these before it reads it, starting with
its copy step. That copy comes at least one configuration transfer and 16
pixel beats after the release, long after the few cycles of the tile's
pipelines. The result register reaches ``res_data`` only through the
collector, which selects a tile only after the result step of a batch
loaded after the reset, and that step overwrites it. No output can
differ.

7.4 Bit length of N_11
----------------------

Mutant 31 inverts bit 3 of the running bit length at the stage for bit 18
of N_11 in tile 9. The inverted value reaches the scale only when bits 18
to 33 of N_11 are all 0. N_11 is the sum of c_1^2 and s_1^2 over the four
frequencies. Sine and cosine come from the table of specification section
5.1 with linear interpolation, so c_1^2 + s_1^2 is at least 268,365,578
(about 16381.9^2) at every phase and N_11 is above 2^29. A higher stage
therefore always sets the bit length.

7.5 Scale register
------------------

Mutant 92 writes the scale register of tile 3 at every advancing edge
with solve step 0 instead of at step 1. Step 1 takes the scales directly,
and steps 2 to 18 read the register. The last write at step 0 comes one
advancing edge before the correct write and sees the same diagonals. With
five lanes N_00, N_11, N_22 and N_33 are all held in slot registers. The
last of them, N_11 in lane 1, is written 4 advancing edges after the launch
of iteration step P + 4, which is the edge before the last write at step
0. No diagonal changes again before the MAC of the next iteration, and a
stall holds both paths alike.

Mutant 109 of the tile's check makes the same change in tile 0. Every tile
runs the same steps on the same edges, so the argument holds there
unchanged.

7.6 Tile survivors
------------------

The sign-off mutant check on ``mpic_tile`` runs the same bench with its
mutants in ``u_tile_0``, which takes pixel 0 of every batch. It left the
three survivors below. The tile's broadcast inputs are driven only by the
sequencer, whose program is fixed, so the verdicts are taken at the ports
of the top. The ten runs pass with each of the three on the check's own
mutated design.

======  ===============================================  ==============================
Mutant  Change                                           Verdict
======  ===============================================  ==============================
6       Bit 5 of the interpolation product of sq(u)      Unobservable, section 7.7
        stuck at 1
94      Write enable of l_32 stuck at 1                  Unobservable, section 7.8
109     Scale register written at solve step 0           Unobservable, section 7.5
        instead of step 1
======  ===============================================  ==============================

Each verdict was also checked in simulation on a copy of the RTL that
carried a shadow of the mutated value beside the real one. The two were
compared at every read, in all sixteen tiles and all ten runs, and never
differed. Shadows altered to write one step early, or to set bit 7 instead
of bit 5, were seen to fail.

7.7 Interpolation rounding
--------------------------

Mutant 6 sets bit 5 of the product p = (T[i+1] - T[i]) fr in the first
table read of a phasor, the one for sq(u). The rounding rnd(p, 8) is formed
as (p + 128) >> 8. The constant has no bit below bit 7, so bits 0 to 6 of
the sum are those of p and no carry leaves them. Bits 8 and up of the sum
depend only on bits 7 and up of p, and setting bit 5 changes neither. The
result is the same for all 512 by 256 pairs of table step and fraction,
which were checked one by one. The same holds for any stuck or inverted bit
from 0 to 6 of either interpolation product.

7.8 Factor l_32
---------------

Mutant 94 loads the register of l_32 at every advancing edge instead of in
solve step 11 alone. The register always loads the output of the l
multiplier, whose operand register is loaded only in steps 4 to 8 and 10.
l_32 is read once in each iteration, in step 14, which stages y_2 for step
15. Steps 11 to 14 follow each other on consecutive advancing edges, and a
stall holds the operand register and l_32 alike. The writes in steps 12 and
13 therefore store the value of step 11 again, and every other write is
overwritten in step 11 before the next read. A core reset returns the
sequencer to idle, and every result comes from a batch that ran all its
steps after the reset.

8 Release 1.1
=============

8.1 Model and bench
-------------------

From release 1.1 the result beat gives the nearer return first
(specification, section 2.5). The change to the model and bench is part
of the ECO's patch and applies to the copy of ``tb/`` under
``build/eco/src``. Release 1.0's bench keeps its own files.

The model keeps the four-iteration fit as ``fit_unordered``, which returns
the parameters as their seeds label them, {a2, r2, a1, r1}.
``order_swapped`` applies the rule of section 2.5 to them, and
``nearer_first`` gives the beat. ``fit_pixel`` is their composition, so
every run checks the new order bit-exact. ``mpic_model_check`` measures
its convergence on ``fit_unordered``, because its true values are
labelled by seed, and it checks ten known answers of the rule alone: each
row of the rule table, equal ranges, two zero amplitudes, a2 at zero and
ranges one apart. A wrong rule fails them (``<=`` for ``<`` gives
``order case 6: 1b584e2013884e20 gives 13884e201b584e20``).

Every run prints ``FIGURE swapped_beats N``, the beats of its checked
batches that the model swaps.

8.2 Nearer-return run
---------------------

``+test=nearer_return +seed=11`` takes its load words from
``tests/cases/nearer_return/cases.hex``, whose first word is their number.
The file is generated by ``make nearer-return-cases`` from
``generate_cases.sv``, which searches pixels with the model under the
bench's scene calibration. Each row of 16 pixels has one constant prior,
and the bench checks that every interpolated prior equals the one in the
file. The run classifies every case by the model's unordered parameters
and fails when any class below has no case, when the swapped count is
zero, or when some range or amplitude bit does not differ between the two
returns in both a swapped and a kept case, since a select shows its
effect only where the two returns differ.

================================  =====  =========
Class                             Cases  Swapped
================================  =====  =========
crossed ranges, both amplitudes   32     yes
r2 one below r1, of those         16     yes
a1 zero, a2 above zero, r2 > r1   16     yes
a2 zero, r2 below r1              17     no
equal ranges                      16     no
both amplitudes zero              16     no
ranges in seed order              32     no
================================  =====  =========

Each of r1, a1, r2 and a2 is at 0 and at 65535 in at least 16 cases. A
missing word, a missing file or a file without the equal-ranges row each
fail the run, and the run fails on release 1.0's RTL with
``batch 0 pixel 0: expected 55f26f5d13671c26 seen 13671c2655f26f5d``.

8.3 Results
-----------

The eleven runs, one after another in Verilator against the patched RTL,
gave the swapped counts below and passed, in 19.3 s together.

=================  ==============
Run                swapped_beats
=================  ==============
``workload``       0
``stall_sweep``    0
``stall_random``   194
``batch_gaps``     0
``core_reset``     0
``apb_reset``      1
``prior_lead``     0
``prior_lag``      0
``calibration``    1
``rows_extremes``  146
``nearer_return``  64
=================  ==============

The scene workload swaps nothing, as its indirect ranges lie far above
its direct ones, so the power figure's activity never takes the swapped
order. In the four-state simulator the random runs draw other numbers
(``stall_random`` swaps 205 beats there), and ``nearer_return`` swaps 64.
The sign-off function checks of the ECO tile with ``-j 4`` passed the
bench (38.3 s for the eleven runs on a loaded machine, near the 40 s that
the runs should stay under), coverage (427 of 427 lines, 62 of 63
branches; the else at ``mac_lane.sv`` line 49 is the one miss) and
mutants (29 of 30, and 18 of 20 control mutants). Two mutants of the draw
fall in the order logic, an inverted input bit of the zero test and the
swap stuck at 1, and ``nearer_return`` kills both. The survivors are 6,
94 and 109 of section 7.6. With two mutants in 50 in the new logic, the
draw tests it thinly, and no other draw was run.

8.4 Survivor of the ECO top
---------------------------

The ECO top's mutant check draws from the patched sources, so its list
differs from release 1.0's. It left survivors 6, 12, 31, 92 and 102, of
which 12, 31, 92 and 102 are the changes of section 7.1 and keep their
verdicts. None lies in the order logic.

======  ===============================================  ==============================
Mutant  Change                                           Verdict
======  ===============================================  ==============================
6       ``fill == 4`` stuck at 0 in the select of one    Unobservable, below
        window slot of the prior interpolator
======  ===============================================  ==============================

In the check's mutated netlist, the comparator that the mutant changes
drives only the select of window slot 2. At a row start that slot takes
the old slot 3 instead of the row's first sample, and every other slot
takes the first sample. The next three refill shifts move the stale value
to slot 1 and then slot 0, and out of the window, before the fourth shift,
which forms the pair sums that the first load uses. Those sums read
slots 1 to 5 before that shift, which by then hold the right samples, and
slot 0 is read by nothing. The loader consumes only while the window is
valid (``fill`` at 0), so no load sees an earlier sum or slot. The eleven
runs pass with the mutant on the check's own mutated design in the
simulator of the sign-off. A copy of the RTL with all five slot selects
stuck at 0 fails ``workload``, ``prior_lead``, ``rows_extremes`` and
``nearer_return``, so the runs do see a stale window.

9 Release 2.0
=============

9.1 Mutant survivors at six lanes
---------------------------------

Release 2.0 is release 1.1's RTL with six MAC lanes. The sign-off mutant
check on its tile runs the eleven runs with its mutants in ``u_tile_0``
and left survivors 6 and 95. Its draw did not include the change of the
scale register of section 7.5, whose five-lane verdict rests on the
timing of the MAC lanes, so that change is given a verdict here as well
(MPIC Design Review Findings, section 6). The verdicts are listed below.

=========  ===============================================  ==============================
Mutant     Change                                           Verdict
=========  ===============================================  ==============================
6          Bit 5 of the interpolation product of sq(u)      Unobservable, section 7.7
           stuck at 1
95         Write enable of l_32 stuck at 1                  Unobservable, section 7.8
Not drawn  Scale register written at solve step 0           Caught by ``workload``
           instead of step 1
=========  ===============================================  ==============================

Mutants 6 and 95 make the changes of mutants 6 and 94 of section 7.6.
Neither the phasor generator nor the solve depends on the lane count, and
the solve steps still follow each other on consecutive advancing edges, so
the arguments of sections 7.7 and 7.8 hold unchanged.

The scale register change is unobservable only while every diagonal is
final at the last write at step 0. At six lanes a MAC pass has 19 steps,
and solve step 1 is launched two steps after the last of them, as at five
lanes. Lanes 2, 3 and 4 now end N_11, N_22 and N_33 in their accumulators,
each with the product of row 7 (the Q row of frequency 3) at MAC step 18.
Counted from the advancing edge at which a tile captures MAC step 18, the
operand register takes row 7 at the next edge, the product register at
the second, and the accumulator at the third. The step register of the
solve also reaches 1 at the third edge, so the last write at step 0 is
made at the edge that adds the last product and sees these three
diagonals without it. N_00 is held in a slot of lane 0 and is final eight
edges earlier. N_01 and N_02 also end at MAC step 18, but they are read
only from step 1 on and set no scale. A scale differs wherever the last
product takes its diagonal across a power of 4 from 2^16 up, which the
range column of return 2 often does. Steps 2 to 18 and every update then
use the wrong scale, and the result changes.

The eleven runs were made in the four-state simulator on copies of
release 2.0's RTL. With mutant 6 or mutant 95, in all sixteen tiles or in
tile 0 alone, all eleven pass. Both verdicts were also checked with a
shadow of the mutated value beside the real one, compared at every read in
all sixteen tiles and all eleven runs. The shadows never differed, in
138,112 reads of the interpolated value and 17,232 reads of l_32. Shadows
altered to set bit 7 instead of bit 5, or to write l_32 in step 10 instead
of step 11, differed at 75,141 and 17,232 of those reads. The 512 by 256
pairs of table step and fraction were checked again for mutant 6.

With the scale register change in tile 0 alone, every run except
``apb_reset`` fails on result values, and ``workload`` is the first of them
in the table of section 4. With the change in tile 3 alone or in all
sixteen tiles, all eleven fail. The same change with five lanes passes all
eleven runs, as section 7.5 states. A copy that compared the sums seen at
the last write at step 0 with those of step 1 found N_01, N_02, N_11, N_22
and N_33 changed and every other sum unchanged, in all sixteen tiles and
all eleven runs. No run or bench change is needed for this change.

9.2 Survivors of the top at six lanes
-------------------------------------

The sign-off mutant check on release 2.0's top left the four survivors
below, each the same change as a survivor of the ECO top (section 8.4).

======  ===============================================  ==============================
Mutant  Change                                           Verdict
======  ===============================================  ==============================
6       ``fill == 4`` stuck at 0 in the select of one    Unobservable, section 8.4
        window slot of the prior interpolator
12      Tile 13: tile reset held inactive                Unobservable, section 7.3
30      Tile 9: bit 3 inverted in one stage of the bit   Unobservable, section 7.4
        length of N_11
102     Tile 12: reset pipeline register stuck at its    Unobservable, section 7.3
        released value
======  ===============================================  ==============================

Mutants 6, 12 and 102 keep their numbers, and mutant 30 is mutant 31 of
section 7.1. Compared with the ECO top's draw, this one lacks the clock
gate of slot 1 in lane 3 of tile 2, which lane 3 no longer has at six
lanes, so its first part is numbered differently from mutant 2 on. Mutant
92, the scale register change of section 9.1 in tile 3, is caught by
``nearer_return``.

In the check's mutated netlist the comparator of mutant 6 drives only the
select of window slot 2, as in section 8.4. The prior interpolator does not
depend on the lane count, and the loader still consumes only while the
window is valid. The lane count changes only the edges at which the loader
consumes, which the argument of section 8.4 does not use, so it holds
unchanged.

Mutants 12 and 102 hold the reset of tile 13 and tile 12 inactive. The
check names mutant 12 by the reset pin of a slot register in lane 0, but
the changed gate drives every use of the tile reset, as at five lanes. Of
the registers with a reset value, the sixth lane adds only its operand and
product control stages. Like every other one except the result register,
they are pipeline stages of the broadcast op, loaded at every advancing
edge. Every batch still writes the rows, sums, solve registers and
parameters before it reads them, whether a sum ends in a slot or in an
accumulator, so the argument of section 7.3 holds unchanged.

Mutant 30 makes the change of mutant 31 in tile 9. It changes the scale
only where N_11 lies from 2^15 to below 2^18, which was checked for every
value below 2^19. At six lanes N_11 ends in the accumulator of lane 2
instead of a slot. The accumulator takes its last product at the edge at
which the step register of the solve reaches 1 (section 9.1), and only step
1 forms the scale from the sum, so it sees the complete sum. Where N_11 is
held does not change its value, which stays above 2^29, so the argument of
section 7.4 holds unchanged.

The eleven runs were made in the four-state simulator on copies of release
2.0's RTL. All eleven pass with mutant 6, with mutant 12 or 102 in its own
tile or in all sixteen tiles, and with mutant 30 in tile 9 or in all
sixteen. A copy with all five slot selects stuck at 0 fails all eleven on
result values, so the runs see a stale window at six lanes as well. Each
verdict was also checked in all eleven runs with a shadow beside the real
logic. The scale of mutant 30 never differed from the real one in 17,232
reads at solve step 1 in all sixteen tiles, where N_11 was never below
1,073,495,684. A second interpolator with the select of slot 2 stuck at 0
matched the real one in all 4,359 loads and in the 2,181 reads of pair sums
while the window was valid, and its slots differed only at the second and
third refill shifts of each of the 91 row starts. Beside each of the
sixteen tiles, a tile with its reset held inactive matched the real one
from every release on, in all 29,913,782 register writes, in every register
with a reset value and at all 4,298 collector reads. In the two resets of
``core_reset`` in mid-traffic, its registers with a reset value matched
from the fourth edge of ``rst_n`` low, as at five lanes (section 7.3). Shadows altered to invert bit 3
at the stage for bit 30, to stick the select of slot 3 instead of slot 2,
or to keep the op in flight through the reset differed at 16,593 reads of
the scale, at 90 loads, and after 13 of the 15 releases of each of tiles 12
and 13.
