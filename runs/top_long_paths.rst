..
   ===========================================================================
   top_long_paths.rst     top placement and its die-wide paths
   ===========================================================================

###########################################
Top placement: die-wide paths
###########################################

1 Result
========

The first placement of the top on the full RTL missed setup by 178 ps
(run 3). The worst paths all crossed a large part of the 577 um die:

.. code-block:: text

   slack   depth  start -> end
   -177.5  17     res_ready -> u_pix_loader.u_pix_ready
    -94.9  25     u_pix_loader.u_active[105] -> u_sequencer.u_operands[29]
    -90.5  14     u_tile_0 -> u_collector.u_res_data[27]
    -73.4  25     u_stall_ctrl.u_stall -> u_prior_interp.g_preadd[0].u_sums[49]
    -68.4  21     u_pix_loader.u_load_en[15] -> u_tile_15

The paths were chains of repeaters (BUFx2 to BUFx12, 30 to 45 ps each)
with little logic between them.

2 Cause
=======

Two causes were found. The loader's load enables and its active
configuration were fenced into the west strip, although the sixteen tiles
and the sequencer in the centre read them. And the placement estimates took
the average wire of M2 to M7, while every top net that crosses a tile can
only run on M6 and M7, whose resistance is about 0.4 of that average.

3 Fix
=====

``u_pix_loader.u_load_en`` and ``u_pix_loader.u_active`` were left out of
the west fence (run 4), which removed the sequencer paths. The estimate then
took M6 and M7 for the top's signal wires (run 5). The figures before and
after are listed below.

=====  =================================  ========  ==========  ======
run    change                             WNS (ps)  TNS (ps)    cells
=====  =================================  ========  ==========  ======
3      first placement                    -177.5    -1,726.5    18,522
4      loader registers left free         -218.1    -1,821.1    16,715
5      estimate on M6 and M7              -8.1      -8.1        12,977
=====  =================================  ========  ==========  ======

Run 4 removed the operand paths but read worse, because the ``res_ready``
path was buffered differently (-177.5 to -218.1 ps).

4 Open
======

The one path left in run 5 is ``res_ready`` to
``u_pix_loader.u_pix_ready`` (12 levels, -8.1 ps). The loader reads the
result port's ready input without a register (``start_slack``), so the
input crosses the whole die from the east pins to the west strip within the
cycle. On the newer RTL and tile of run 8 the same path is the worst of the
top with +25.1 ps. It stays the most exposed path of the top, since its
wire is set by the die width and routing can only lengthen it; taking
``stall_q`` instead of ``res_ready`` in the loader would remove it.

The gain of run 5 rests on the router keeping the long nets on M6 and M7,
which global routing has still to show. Runs 3 and 4 used an older tile
(57.73 x 120.42 um, die 576.72 x 264.06 um); run 5 uses the tile of run 6
(59.45 x 123.66 um, die 590.54 x 270.54 um).
