..
   ===========================================================================
   specification.rst      MPIC block specification
   ===========================================================================

###########################################
MPIC Multipath Interference Corrector
###########################################

1 Design
========

The multipath interference corrector (MPIC) fits every pixel of a
four-frequency iToF camera to a model of two returns, a direct one and an
indirect one. Each return has a range and an amplitude. The block is built in
ASAP7 at 1.125 GHz with two levels: the top level ``mpic_top`` holds the
control logic and sixteen instances ``u_tile_0`` to ``u_tile_15`` of the
hardened solver tile ``mpic_tile``. There are no memory macros.

Pixels are processed in batches of 16. Pixel k of a batch is loaded into tile
k, and all tiles then run one micro-op program in lockstep for B(L) cycles,
where L is the number of MAC lanes in a tile. The program performs four damped
Gauss-Newton iterations. While a batch is computed, the next batch is loaded
into the tiles' shadow registers and the results of the previous batch are
returned on the result port, one pixel a cycle.

The coarse indirect-light map arrives on a side stream at half horizontal
resolution. A half-band interpolator at the top level turns it into one prior
per pixel, which is the start value of the indirect return.

2 Number formats
================

2.1 Rounding and saturation
---------------------------

Every rounding in the block is to nearest with ties away from zero. For an
integer x and a shift n of 1 or more,

.. math::

   \mathrm{rnd}(x, n) = \left\lfloor \frac{x + 2^{n-1} - [x < 0]}{2^n} \right\rfloor

which is ``(x + (1 << (n-1)) - (x < 0)) >>> n`` in two's complement. For
n = 0, rnd(x, 0) = x. ssat(x, W) limits x to the signed range of W bits,
and usat(x, W) to 0 .. 2^W - 1. Every operation below is exact on integers
unless a rnd, ssat or usat is written.

2.2 Pixel beat
--------------

A pixel beat is 128 bits. The table below gives its fields. I and Q are the
in-phase and quadrature responses of frequency f, in the demodulator's LSB.
The seeds are the demodulator's estimate of the direct return.

=============  ==========  =======================================
Bits           Field       Format
=============  ==========  =======================================
24f+11:24f     I_f         signed 12, f = 0 to 3
24f+23:24f+12  Q_f         signed 12, f = 0 to 3
111:96         R0          unsigned 16, range seed
127:112        A0          unsigned 16, amplitude seed
=============  ==========  =======================================

Ranges are in range units (RU). The phase of frequency f at range r is
r * G_f / 2^28 turns, where G_f is the calibrated phase gain of that
frequency. Amplitudes are in amplitude units (AU) of 1/16 of an I/Q LSB, so
an amplitude of 16 is one LSB.

2.3 Prior beat
--------------

A prior beat is 32 bits and holds one sample of the indirect-light map for
two horizontally adjacent pixels. Bits 15:0 are the indirect range in RU and
bits 31:16 the indirect amplitude in AU, both unsigned. Sample n of a row sits
at pixel column 2n.

2.4 Load word
-------------

The load word carries one pixel and its interpolated prior to a tile. Bits
127:0 are the pixel beat, bits 143:128 the prior range and bits 159:144 the
prior amplitude.

2.5 Result beat
---------------

A result beat is 64 bits and holds the ranges and amplitudes of both returns,
all unsigned 16. They are the parameters r1, a1, r2 and a2 after the fourth
iteration, in which return 1 starts from the pixel's seeds (the direct return)
and return 2 from the prior (the indirect return).

Release 1.0 labels the returns by their seeds, so return 1 always takes bits
31:0. From release 1.1 the beat gives the nearer return first. With
A = (r1, a1) and B = (r2, a2), the table below gives the field in each bit
range.

==================================  ======  ======  ======  ======
Condition                           15:0    31:16   47:32   63:48
==================================  ======  ======  ======  ======
a2 > 0 and (a1 = 0 or r2 < r1)      r2      a2      r1      a1
any other case                      r1      a1      r2      a2
==================================  ======  ======  ======  ======

Where both returns have an amplitude, equal ranges keep the order of the
seeds, and so do two returns of zero amplitude. A return of zero amplitude is
therefore never first while the other return has an amplitude.

2.6 Calibration operands
------------------------

Each frequency f has a phase gain G_f and a phase offset O_f, both unsigned
16. O_f is in turns times 2^16. The damping factor lambda is unsigned 16 with
16 fraction bits. These values are set through the APB registers and are
broadcast to the tiles by the sequencer.

3 Prior interpolation
=====================

The interpolator is a 2x half-band FIR with the symmetric linear-phase
structure described in "Non-uniform FIR Digital Filter Bank for Hearing Aid
Application Using Frequency Response Masking Technique: A Review", sections
2.3 and 3. Its impulse response, in 1/32, is the 11-tap sequence below, in
which every second coefficient except the centre one is zero.

============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Tap           -5   -4   -3   -2   -1   0    1    2    3    4    5
Coefficient   1    0    -4   0    19   32   19   0    -4   0    1
============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Let x[n] be sample n of the current row (range and amplitude are filtered
alike and apart) and W the row width in pixels, so that a row has W/2
samples. Indices outside 0 .. W/2 - 1 are replaced by the nearest edge sample
(row edges by replication). The prior of pixel column c is

- for even c = 2n: y = x[n];
- for odd c = 2n + 1: y = usat(rnd(19 (x[n] + x[n+1]) - 4 (x[n-1] + x[n+2])
  + (x[n-2] + x[n+3]), 5), 16).

The pairs are added before the multiplication (pre-add). An odd pixel needs
samples up to n + 3, so the look-ahead is M = 3 samples beyond the pixel's
own sample.

4 Tile arithmetic
=================

4.1 Start values
----------------

At the start of a batch each tile copies its shadow load word into its working
registers and sets its parameters to r1 = R0, a1 = A0, r2 = prior range and
a2 = prior amplitude. The fit then runs four iterations of sections 4.2 to
4.6. After the fourth, the result beat of section 2.5 is loaded into the
tile's result register.

4.2 Phase, sine and cosine
--------------------------

For each frequency f and return k (1 or 2) the phase is

.. math::

   \theta_{k} = (\mathrm{rnd}(r_k G_f, 12) + O_f) \bmod 2^{16}

which is in turns times 2^16. Sine and cosine are read from the quarter-wave
table T of section 5.1, with linear interpolation. For u in 0 .. 16384 let
i = u >> 8 and fr = u & 255, and

- sq(u) = T[64] if i = 64, else T[i] + rnd((T[i+1] - T[i]) fr, 8).

With quadrant q = theta[15:14] and u = theta[13:0], sine and cosine are
given by the table below. Both are signed 16 with 14 fraction bits (1.0 =
16384).

===  ==============  ==============
q    sin(theta)      cos(theta)
===  ==============  ==============
0    sq(u)           sq(16384 - u)
1    sq(16384 - u)   -sq(u)
2    -sq(u)          -sq(16384 - u)
3    -sq(16384 - u)  sq(u)
===  ==============  ==============

4.3 Residual and Jacobian
-------------------------

With c_k = cos(theta_k) and s_k = sin(theta_k) of frequency f, the model
response and the residual are

- mI = a1 c1 + a2 c2, mQ = a1 s1 + a2 s2
- eI = ssat(rnd(I_f 2^18 - mI, 14), 16), eQ = ssat(rnd(Q_f 2^18 - mQ, 14), 16)

The Jacobian is scaled per column. The amplitude columns are the phasor
itself, and the range columns are built from hc_k = rnd(a_k c_k, 14) and
hs_k = rnd(a_k s_k, 14):

=========  =====================================  =====================================
Column     Row I (j = 2f)                         Row Q (j = 2f + 1)
=========  =====================================  =====================================
0 (r1)     -ssat(rnd(hs_1 G_f, 16), 16)           ssat(rnd(hc_1 G_f, 16), 16)
1 (a1)     c1                                     s1
2 (r2)     -ssat(rnd(hs_2 G_f, 16), 16)           ssat(rnd(hc_2 G_f, 16), 16)
3 (a2)     c2                                     s2
=========  =====================================  =====================================

In the range columns the negation is applied to the saturated value, so the
range entries of an I row lie in -32767 .. 32768 and need 17 bits. Row j of
the system is (J_j0, J_j1, J_j2, J_j3, e_j), for j = 0 to 7. Every other entry
is signed 16.

4.4 Normal equations
--------------------

The MAC lanes form the 14 sums below exactly, in 40-bit accumulators.

- N_ab = sum over j of J_ja J_jb, for 0 <= a <= b <= 3 (10 sums)
- g_a = sum over j of J_ja e_j, for a = 0 to 3 (4 sums)

The sums are numbered s = 0 to 13 in the order N00, N01, N02, N03, N11, N12,
N13, N22, N23, N33, g0, g1, g2, g3. Product p = 8 s + j (112 products) is
assigned to lane floor(p / P) at MAC cycle p mod P, with P = ceil(112 / L).
A sum that is split between two lanes is completed by adding the lanes' parts.
Because the sums are exact, the order of the additions does not change the
result.

4.5 Damped solve
----------------

The solve works on a scaled copy of the system.

1. Scaling. For each a, n_a is the bit length of N_aa (0 for 0) and
   s_a = max(0, ceil((n_a - 16) / 2)). Then M_ab = rnd(N_ab, s_a + s_b) for
   a > b (the lower triangle; N_ba = N_ab), and z_a = ssat(rnd(g_a, s_a), 20).
2. Damping. With t_a = rnd(N_aa, 2 s_a), the diagonal is
   M_aa = t_a + rnd(t_a lambda, 16) + 256.
3. Factorisation. For a = 0 to 3 in order:

   - d_a = max(M_aa, 256), and (rho_a, k_a) = rcp(d_a) from section 4.6;
   - l_ka = ssat(rnd(M_ka rho_a, k_a + 1), 18) for k > a;
   - M_kb = ssat(M_kb - rnd(l_ka M_ba, 14), 18) for a < b <= k;
   - z_k = ssat(z_k - rnd(l_ka z_a, 14), 20) for k > a.

   Here M_ka and M_ba are the values before this step's updates. l_ka has 14
   fraction bits.
4. Diagonal. w_a = ssat(rnd(z_a rho_a, k_a + 3), 24), with 12 fraction bits.
5. Back substitution. For a = 3 down to 0: y_a starts at w_a, and for b = 3
   down to a + 1, y_a = ssat(y_a - rnd(l_ba y_b, 14), 24).

The widths are: l signed 18, z signed 20, w and y signed 24. Off-diagonal
entries of M are signed 18. A diagonal entry can reach 131,327 after the
damping of step 2, so it is held in 19 bits until its first update, which
saturates it to signed 18.

4.6 Reciprocal
--------------

For d in 256 .. 2^18 - 1, let k be the bit length of d, m = d << (18 - k)
(bit 17 set) and idx = m[16:9]. Then rcp(d) = (Tr[idx], k), where

.. math::

   Tr[idx] = \left\lfloor \frac{2^{26} + 513 + 2\,idx}{2\,(513 + 2\,idx)} \right\rfloor

so that 1 / d is about Tr[idx] / 2^(15 + k). Tr is unsigned 16 (65408 at
idx 0 and 32800 at idx 255).

4.7 Update
----------

The steps in RU and AU are

- for the ranges (a = 0, 2): D_a = rnd(y_a 10430, s_a + 16), where
  10430 = round(2^16 / (2 pi));
- for the amplitudes (a = 1, 3): D_a = y_a << (2 - s_a) when s_a < 2, else
  rnd(y_a, s_a - 2);

and r1 = usat(r1 + D_0, 16), a1 = usat(a1 + D_1, 16), r2 = usat(r2 + D_2, 16),
a2 = usat(a2 + D_3, 16).

5 Tables
========

5.1 Quarter-wave sine table
---------------------------

T[j] = round(16384 sin(pi j / 128)) for j = 0 to 64. The values are listed
below in rows of eight, from T[0]::

       0    402    804   1205   1606   2006   2404   2801
    3196   3590   3981   4370   4756   5139   5520   5897
    6270   6639   7005   7366   7723   8076   8423   8765
    9102   9434   9760  10080  10394  10702  11003  11297
   11585  11866  12140  12406  12665  12916  13160  13395
   13623  13842  14053  14256  14449  14635  14811  14978
   15137  15286  15426  15557  15679  15791  15893  15986
   16069  16143  16207  16261  16305  16340  16364  16379
   16384

5.2 Reciprocal table
--------------------

Tr is defined by the formula in section 4.6, which is exact on integers.

6 Micro-op program
==================

6.1 Micro-op word
-----------------

The sequencer runs every tile from one program of B(L) steps per batch, and
launches one micro-op per step with the calibration operands of the frequency
that the op names. The micro-op word is 17 bits wide (``BC_OP_W``). Its fields
are listed below, from the most significant bit.

=======  ==============  ==========================================================
Bits     Field           Meaning
=======  ==============  ==========================================================
16       ``copy``        shadow word to working registers, start values of 4.1
15       ``result``      result beat of 2.5 to the result register
14       ``phasor``      phase, sine and cosine of one frequency and return
13:12    ``freq``        frequency f of the phasor, whose G_f and O_f are sent on
                         ``bc_gain`` and ``bc_offset``
11       ``indirect``    return 2 when set, return 1 when clear
10       ``mac``         MAC operand fetch
9:5      ``mac_step``    MAC step, 0 to P - 1
4:0      ``solve_step``  solve step, 1 to 18, or 0 for none
=======  ==============  ==========================================================

The all-zero word is the no-operation op, which the sequencer launches when it
is idle and in the unused steps of a batch. ``bc_damp`` carries lambda in
every step.

An op launched at advancing edge t is captured by the registers at the tile
pins at edge t + 1 and performed at edge t + 2, so the broadcast delay is
``BC_DELAY`` = 2 advancing edges. The copy, result, phasor and MAC fields act
at t + 2. The solve step is decoded into the solve's operand selects at
t + 2 and performed at t + 3.

6.2 Batch program
-----------------

Step 0 of a batch is the copy, and step B(L) - 1 is the result. The four
iterations of 4.2 to 4.7 follow the copy with a pitch of I(L) = P + 28
steps, iteration i starting at step 1 + i I(L). The fields of step s of an
iteration, counted from its first step, are given below.

================  =========================================================
Steps s           Fields
================  =========================================================
0 to 7            ``phasor``, ``freq`` = floor(s / 2), ``indirect`` = s mod 2
6 to P + 5        ``mac``, ``mac_step`` = s - 6
P + 7 to P + 24   ``solve_step`` = s - P - 6
================  =========================================================

The last parameter update of an iteration is written at the end of its step
P + 27, and the next iteration's first phasor reads it in the following step.
The remaining steps of a batch carry the no-operation op. The figures for the
lane counts that the tile supports are listed below.

===  ==  =====  =========  ==========================
L    P   I(L)   B(L)       steps without an operation
===  ==  =====  =========  ==========================
5    23  51     208        2
6    19  47     192        2
7    16  44     180        2
8    14  42     172        2
===  ==  =====  =========  ==========================

6.3 Rows and MAC steps
----------------------

The phasor of iteration step s writes the amplitude columns of its two rows
at the end of step s + 3 and the range columns at the end of step s + 4. The
residual column of frequency f is written with the range columns of its
second return, so rows 2f and 2f + 1 are complete at the end of iteration
step 2f + 5.

The range columns of the I rows are held before their negation. A lane
applies the sign to each product whose sum takes exactly one range column
from an I row, because the negated value can reach +32768.

Each lane takes the products of 4.4 that the lane assignment gives it. It
runs its head first (the leading products of the sum that continues in the
next lane), then its complete sums and last its tail (the closing products of
the sum begun in the previous lane). Every segment but the tail starts at row
0, so row j is first needed at MAC step j and the MAC can start in iteration
step 6. A lane's head is held in a register,
and the next lane starts its tail from it. A lane's last segment stays in its
accumulator, and its other complete sums go to slot registers. All sums are
final at the end of iteration step P + 7, when the solve begins.

6.4 Solve steps
---------------

The solve performs one step in each of 18 consecutive iteration steps, from
P + 8 to P + 25, and the update takes the two steps after each of its
values. Each step forwards the results it computes to the operations of the
next step. The operations of each solve step are listed below.

====  ==========================================================================
Step  Operations
====  ==========================================================================
1     s_a of all four diagonals
2     t_0, t_1, M_10
3     M_00 damped, M_20, t_2, z_0
4     rcp(d_0), M_11 damped, M_30, M_21, z_1
5     l_10, M_22 damped, t_3, M_31, M_32
6     l_20, M_11 and z_1 by pivot 0, M_33 damped, z_2, z_3
7     rcp(d_1), l_30, M_22, M_21 and z_2 by pivot 0
8     l_21, M_32, M_31 and z_3 by pivot 0
9     l_31, M_22 by pivot 1, M_33 by pivot 0, z_2 by pivot 1
10    rcp(d_2), w_0, M_32, M_33 and z_3 by pivot 1
11    l_32
12    w_1, M_33 and z_3 by pivot 2
13    rcp(d_3), w_2
14    w_3, which is y_3
15    y_2, first term of y_1
16    y_1, first term of y_0
17    second term of y_0
18    y_0
====  ==========================================================================

The update writes each parameter two steps after the step that produces its
y value, so a2, r2 and a1 are written in solve steps 16, 17 and 18, and r1 at
the end of iteration step P + 27.

6.5 Sequencer
-------------

The sequencer is idle after reset, with ``steps_left`` at 0 and the
no-operation op on ``bc_op``. At an advancing edge where ``start`` is high
and ``steps_left`` is 0 it latches ``cfg_gain``, ``cfg_offset`` and
``cfg_damp`` and launches step 0. It launches one further step at every
advancing edge, without gaps, and a start at the edge after the launch of
step B(L) - 1 begins the next batch back to back. A start while
``steps_left`` is above 0 is an error of the loader and is caught by an
assertion. At a stalled edge every register of the sequencer holds,
including the launch registers. Its outputs are listed below.

================  ===========================================================
Output            Value
================  ===========================================================
``steps_left``    B(L) - 1 - s after the launch of step s, and 0 when idle
``batch_done``    high from the advancing edge at which the tiles perform the
                  result step until the next advancing edge
``bc_op``         the launched micro-op
``bc_gain``       G_f of the op's ``freq`` field, G_0 for ops without a phasor
``bc_offset``     O_f of the op's ``freq`` field, O_0 for ops without a phasor
``bc_damp``       lambda of the batch
================  ===========================================================

7 Releases
==========

Release 1.0 is commit 98fdf51. Release 1.1 changes only the order of the
result beat (section 2.5, Result beat) and is made as a functional ECO on the
routed databases of release 1.0, which the build still makes from their own
files. The RTL change is a patch that the build applies to a copy of the RTL
of release 1.0.

In each tile the result register is loaded through one 16-bit compare, two
zero tests and 64 two-way selects. They are placed ahead of the reset gating
that release 1.0 has in front of the result register, so no logic cell of
release 1.0 is removed. The new cells take sites freed by removing filler
cells near the result register. The top's netlist, placement and wiring are
those of release 1.0. The ports, the latency of the MPIC interface
description (section 6.2, Start delay and latency), the stall behaviour, the
throughput, the scan chains and the clock gates do not change.
