..
   ===========================================================================
   table.rst              runs of the layout flow
   ===========================================================================

###########################################
MPIC Runs
###########################################

1 Runs
======

Every run below is on the full design at the slow corner, with scan flops,
clock gates, 5% OCV and the clock uncertainty in, and ideal clocks. Setup
and hold are the worst slack after detailed placement, on placement
estimates. No run has reached global routing, so overflow and DRC counts
are not measured yet. Area is given as the placed cell count and the cell
area over the free core (the core less the tiles at the top).

The runs are listed below, oldest first.

===  =====  =============  ========  ==========  ========  ========  =====  ======  ===========  ========================
run  level  stage          WNS (ps)  TNS (ps)    hold      overflow  DRC    cells   utilisation  record
===  =====  =============  ========  ==========  ========  ========  =====  ======  ===========  ========================
1    tile   detail_place   +31.3     0           -10.6     not run   --     25,600  58.8%        ``tile_slvt_share.rst``
2    tile   detail_place   +9.1      0           -9.1      not run   --     25,949  60.7%        ``tile_slvt_share.rst``
3    top    detail_place   -177.5    -1,726.5    -6.8      not run   --     18,522  6.4%         ``top_long_paths.rst``
4    top    detail_place   -218.1    -1,821.1    -6.7      not run   --     16,715  not kept     ``top_long_paths.rst``
5    top    detail_place   -8.1      -8.1        -6.8      not run   --     12,977  5.1%         ``top_long_paths.rst``
6    tile   detail_place   +19.2     0           -9.7      not run   --     27,542  60.5%        this table
7    tile   detail_place   +22.3     0           -8.6      not run   --     26,840  60.6%        this table
8    top    detail_place   +25.1     0           -6.8      not run   --     14,676  5.6%         ``top_long_paths.rst``
===  =====  =============  ========  ==========  ========  ========  =====  ======  ===========  ========================

The RTL changed between runs: the tile had 24,662 cells after synthesis in
runs 1 and 2, 26,522 in run 6 (six lanes) and 25,807 in run 7 (five lanes).
Run 5's top takes its tile views from run 6 and run 8's from run 7. Run 8
also builds the top with equal arms for four-state simulation (7,137 cells
after synthesis against 6,869). Hold is not repaired before the clock tree,
so its figures show only the short paths that the tree and hold repair will
have to fix.

2 Pictures
==========

``mpic_tile.png`` and ``mpic_top.png`` show the placed tile of run 7 and
the placed top of run 8, supply straps left out.
