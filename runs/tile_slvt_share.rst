..
   ===========================================================================
   tile_slvt_share.rst    tile placement and the SLVT share
   ===========================================================================

###########################################
Tile placement: SLVT share
###########################################

1 Result
========

The first placement of the tile on the full RTL met setup by 31 ps but
ended with half of its cells in SLVT, against the limit of 32%. Synthesis
had left 26.9%. The stage reports read:

.. code-block:: text

   floorplan      cells 24662   SLVT  6643 (26.9%)
   global_place   cells 25814   SLVT  9867 (38.2%)   setup_wns  -0.8 ps
   detail_place   cells 25600   SLVT 12538 (49.0%)   setup_wns  31.3 ps

2 Cause
=======

Both repairs of the placement stages, the timing-driven global placement
and the setup repair after legalisation, may swap any cell to another
threshold, and both took SLVT wherever it was faster: the share rose by
11 points in global placement and by another 11 in the setup repair.

3 Fix
=====

The layout stages now bar SLVT cells (``dont_use_cells`` in each level's
settings), together with the smallest cells that synthesis bars as well.
SLVT cells of the synthesis netlist stay, and repairs may size them within
SLVT or move them to LVT and RVT. The figures before and after are listed
below.

============  ========  ========  ==========  ===========
run           WNS (ps)  TNS (ps)  SLVT        utilisation
============  ========  ========  ==========  ===========
1 (before)    +31.3     0         49.0%       58.8%
2 (after)     +9.1      0         16.9%       60.7%
============  ========  ========  ==========  ===========

Setup still meets. The repair uses LVT instead and spends 1.9 points more
of the core. On the newer RTL (run 6) the tile ends at 11.7% SLVT.

4 Not checked
=============

The SLVT share is counted by the stage reports of the flow. The limit of
32% is to be held at every level after routing too, which is not yet run.
Leakage was not measured.
