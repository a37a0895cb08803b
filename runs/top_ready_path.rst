..
   ===========================================================================
   top_ready_path.rst     the top's res_ready path across the die
   ===========================================================================

#############################################
Top: res_ready to the loader's ready register
#############################################

1 Path
======

Once the tile's port budgets changed, every rebuild of the top took new
tile views and was synthesized and placed again. One path then decided the
top's setup at SS in every run: ``res_ready`` from the east pins to the
loader's ``pix_ready`` register, which admits a batch's sixteenth beat only
while the result port is not stalled. Its input budget is 445 ps, so about
360 ps remain for the path once the clock derates and the register's setup
are paid. In run 34 it read as follows (positions in um).

.. code-block:: text

   res_ready              port             x 584.4   856.9 ps
   input3154/Y            BUFx6f           x 572.0   910.0
   remap4209 .. remap6879 4 inverters      x 517 to 298
   remap6880/Y            MAJx2            x 230.4  1074.1
   rebuffer6929, remap6881                 x 230 to 147
   remap6884/Y            AOI21x1          x 35.9   1185.4
   _12810_/Y              OA331x1          x 24.1   1230.3
   _12811_/Y              OA21x2           x 19.7   1252.2
   u_pix_loader.u_pix_ready .. /D          x 10.5   1252.5   slack -16.3

The path crosses 574 um, about 260 ps of it in repeated wire, and ends in
the loader's own logic beside the register in the west strip. Its data
delay was 296 ps in run 22 and 323 to 366 ps in the runs below, as the
repair buffered the long nets differently each time, and the slack with it
moved between -33.4 and +26.3 ps. Every other path of the top kept 15 ps or
more in each run.

2 Attempts
==========

The runs are listed below with the flow's own setup at SS.

=====  ==========================================================  ========
run    change                                                      setup
=====  ==========================================================  ========
22     one LVT buffer late on the register's clock (before)        +15.9
26     new tile views (run 25)                                     -8.2
28     routed repair keeps a 5 ps setup margin                     +0.4
29     register left to the placer, outside any strip              -33.4
31     new tile views (run 30)                                     +26.3
33     new tile views (run 32)                                     -4.2
34     setup margins of 20 ps in the tree and routed repairs       -16.3
35     as run 34, with a second late buffer (SLVT)                 -4.0
36     margins of 5 ps, two late buffers                           +9.7
37     tile rebuilt (scan inputs' minimum)                         --
38     register fenced in the centre strip, no late buffer         -14.8
39     register in the centre strip, one late buffer               +0.5
40     west strip, two late buffers, margins of 5 ps (run 37's     +35.6
       tile)
42     as run 40, with the routed repair's electrical round        +35.6
=====  ==========================================================  ========

Wider repair margins did not steady the path. Left free, the register
followed the loader's logic and the path grew. In the centre strip the
register was placed at the south band, 128 um below the row of the
repeaters, and the loader's gates ahead of it stayed between the two
strips, so the path gained less than its 290 um. Two late buffers put the
register 37.0 ps after the mean register arrival at SS and 21.1 ps at FF
(run 35), within the 44.45 ps that sign-off allows a port register, and
give the path about 30 ps of setup on every build.

3 Result
========

The top keeps the register in the west strip with an LVT and an SLVT
buffer late on its clock, and the routed repair keeps a 5 ps setup margin.
In run 40 the path met setup by 58.9 ps, the register sat 39.4 ps after the
mean at SS and 22.3 ps at FF, and the top's worst setup at SS was +35.6 ps
on ``pix_valid`` into a loader clock gate. Run 40 left one slew miss
(``rebuffer4901/A``, 381 ps against 320 ps, on a 218 um net that the
routed repair had buffered on estimates), so the routed repair now checks
slew and capacitance again on extracted parasitics and repairs in one more
round; run 42 is clean with the same slack. The same configuration and
views gave the same netlist with seven and with eight threads.

The path is not under control from one build to the next. Its slack
depends on how the repair buffers two long nets, and it has ranged over
90 ps between builds with the same RTL. A change of the tile's views or of
the top's settings must be followed by the top's sign-off, as was done for
every run here, before its result is taken.
