..
   ===========================================================================
   tile_port_budgets.rst  tile port budgets moved to their cause
   ===========================================================================

###########################################
Tile port budgets: hold padding to the top
###########################################

1 Miss
======

The tile of run 21 was signed off OPEN on one item, setup at SS on the
capture registers of its load and broadcast inputs:

.. code-block:: text

   fail setup/func/SS: -3.9 ps, load_data to u_input.u_shadow.g_group[0].bank[*]/D;
        41 of 7090 endpoints miss, 57.6 ps in all

The routed repair already traded hold slack for setup on these paths by
threshold swaps, and the same paths met setup by 106.5 ps (load bus) and
133.4 ps (broadcast) in the flat timing of both levels.

2 Paths
=======

``scripts/port_paths.tcl`` lists the worst port paths of a routed level
with their stages, hold buffers, routed wire, the distance from the pin to
the register and the register's clock arrival against the mean register
arrival that the budgets count from. On the tile of run 21 the twenty
worst setup paths at SS and hold paths at FF read as follows.

=====================  ===========  ===========
quantity               setup, SS    hold, FF
=====================  ===========  ===========
worst slack            -1.7 ps      +1.1 ps
stages on the path     3 to 4       3 to 4
hold buffers, mean     2.6          2.3
routed wire, mean      16.4 um      13.0 um
pin to register, mean  6.2 um       5.0 um
clock, after the mean  +5.6 ps      +2.7 ps
=====================  ===========  ===========

A typical worst path at SS (``load_data[17]``, -1.7 ps in the flow) runs
through three hold buffers and the input buffer, about 21 ps each:

.. code-block:: text

   load_data[17]                                    935.4
   hold5584/Y      BUFx  (hold)                     956.5
   hold5585/Y      BUFx  (hold)                     978.0
   input1769/Y     BUFx  (input)                   1000.8
   hold7401/Y      BUFx  (hold)                    1023.2
   u_input.u_shadow.g_group[0].bank[17]/D          1023.3

The load capture registers sit within a few um of their pins and are clocked
slightly after the mean, so neither the pin order, the placement nor the
tile's tree was the cause. The miss came from the hold buffers, which the
tile's repair had to add because the budget gave a minimum outside delay
of 0 while the derates on both clock paths cost about 11 ps of hold at FF.
The result outputs (register, one inverter, pin) met setup by only 3.8 ps
within their 15% share. The reset and scan inputs were padded in the same
way and missed setup once the threshold trade was taken out.

3 Fix
=====

The top's side of each path was measured in the flat run
(``make check-flat-timing`` now prints it), and the budgets were derived
again from it (floorplan description, port budgets). The tile's share grew
to 20% on load, broadcast and result and to 30% on reset and scan inputs,
and each outside budget stays 67 ps or more above the top's measured use.
Hold padding was first moved to the top whole, with 30 ps assumed outside
on the load bus, broadcast, result and reset: the tile of run 27 then had
no hold buffer on those paths and met setup on them by 34.5 ps. The tops
rebuilt on such views delivered less than that, 27.7 ps (run 28) and, with
25 ps assumed, 21.7 ps (run 31) at FF on the load bus, since the top's
repair answers the hold arcs of the tile's views and not the budget. The
minimum was therefore set at 15 ps, and the tile pads the rest. The scan
inputs arrived up to 7.5 ps before the mean clock (run 28), so their
minimum is -15 ps. The shift mode takes the same minimum delays, because
the top's side of these paths is the same wiring in both modes: with the
functional mode's minimums alone, the first sign-off of run 27 failed hold
in the shift mode (-23.3 ps at SS on ``load_data[29]``).

With the new budgets the routed repair's threshold trade swapped no cell
(run 23, with the trade, and run 24, without, gave the same tile), so the
stage was removed. The SLVT capture registers were dropped too (run 25:
206 fewer cells, setup +7.8 ps against +5.9 ps). The tile's hold repair
now keeps 4 ps and its routed setup repair 5 ps, for the few ps that flat
timing reads worse inside a tile. Run 26's synthesis left the tile one site
narrower, which moved the top's outline, so the tile's core is now fixed at
its size at RTL freeze (run 27 on).

4 Before and after
==================

The figures of the flow's own timing on extracted parasitics are listed
below for run 21 and for run 37, the closed tile (run 41 rebuilt it
unchanged). The worst slacks are the
final stage's, with SS and FF loaded together. Port paths are the load and
broadcast inputs, read by ``scripts/port_paths.tcl`` with one corner
loaded.

=================================  ==========  ==========
quantity                           run 21      run 37
=================================  ==========  ==========
worst setup, SS                    -1.7 ps     +6.8 ps
worst setup, port paths, SS        -1.7 ps     +16.9 ps
worst hold, FF                     -2.3 ps     +10.6 ps
worst hold, port paths, FF         +1.1 ps     +10.9 ps
hold buffers on the 20 worst       2.6         2.6
port setup paths, mean
cells                              28,537      28,054
utilisation                        63.8%       62.5%
SLVT share                         8.8%        9.5%
=================================  ==========  ==========

The hold buffers are back on the worst load paths, but the 20% share now
holds them with 16.9 ps to spare. The sign-off figures of the closed tile
are in ``signoff.rst``.
