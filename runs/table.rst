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
clock gates, 5% OCV and the clock uncertainty in. Runs 1 to 8 end at
detailed placement with ideal clocks, and their setup and hold are the
worst slack on placement estimates at SS. From run 9 on, clocks are
propagated after the tree, setup is the worst at SS and hold the worst of
SS and FF, on global route estimates or, at the final stage, on extracted
parasitics. Overflow counts gcell edges over their tracks, with those over
the router's reserve in brackets, and DRC counts the router's markers.
Area is given as the placed cell count and the cell area over the free core
(the core less the tiles at the top).

RTL freeze is declared at commit 671d5d7, the RTL of runs 20 to 22: the
RTL has not changed since, and a later change needs a reason from a report,
a review or a failing test. The die outline, 584.50 x 266.22 um, is kept
from then on.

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
9    tile   final          -15.0     -579.3      -2.0      0 (5)     0      28,205  63.4%        ``tile_route.rst``
10   top    global_route   -173.1    -11,011.4   +0.1      0 (200)   --     19,945  7.0%         ``top_route.rst``
11   top    global_route   -478.4    -242,181    +0.6      0 (551)   --     --      8.1%         ``top_route.rst``
12   top    global_route   -48.2     -371.5      +4.5      0 (543)   --     13,328  5.4%         ``top_route.rst``
13   top    global_route   -93.5     -894.0      +11.3     0 (433)   --     12,549  5.1%         ``top_route.rst``
14   top    final          -45.4     -282.4      +6.9      0 (543)   0      13,328  5.4%         ``top_route.rst``
15   tile   final          -9.5      -34.7       -1.8      --        0      28,096  62.7%        ``tile_route.rst``
16   top    final          +53.3     0           +6.0      --        --     13,672  5.2%         ``top_route.rst``
17   tile   eco            --        --          --        --        2,721  --      --           ``tile_route.rst``
18   tile   final          -5.5      -13.3       -2.0      0 (8)     0      28,533  63.8%        ``tile_route.rst``
19   top    final          -1.4      -1.4        +7.9      --        --     --      5.1%         ``top_route.rst``
20   top    final          +15.8     0           +8.6      0 (553)   0      12,177  4.9%         ``top_route.rst``
21   tile   final          -1.7      -5.4        -2.3      0 (8)     0      28,537  63.8%        ``tile_route.rst``
22   top    final          +15.9     0           +8.5      0 (116)   0      12,773  5.2%         ``top_route.rst``
23   tile   final          +5.9      0           +9.8      --        0      28,209  63.1%        ``tile_port_budgets.rst``
24   tile   final          +5.9      0           +9.8      --        0      28,209  63.1%        ``tile_port_budgets.rst``
25   tile   final          +7.8      0           +9.0      --        0      28,003  62.8%        ``tile_port_budgets.rst``
26   top    final          -8.2      -8.2        +8.6      --        0      12,880  5.1%         ``top_ready_path.rst``
27   tile   final          +8.2      0           +9.3      --        0      28,043  62.6%        ``tile_port_budgets.rst``
28   top    final          +0.4      0           +8.7      --        0      12,389  5.0%         ``top_ready_path.rst``
29   top    final          -33.4     --          +7.4      --        --     --      --           ``top_ready_path.rst``
30   tile   final          +7.7      0           +9.7      --        0      28,022  62.4%        ``tile_port_budgets.rst``
31   top    final          +26.3     0           +7.7      --        0      12,551  5.1%         ``top_ready_path.rst``
32   tile   final          +5.4      0           +6.3      --        0      28,108  62.6%        ``tile_port_budgets.rst``
33   top    final          -4.2      -4.2        +7.5      --        0      12,896  5.1%         ``top_ready_path.rst``
34   top    final          -16.3     --          +8.9      --        0      12,485  5.1%         ``top_ready_path.rst``
35   top    final          -4.0      -4.0        +5.1      --        0      12,499  5.1%         ``top_ready_path.rst``
36   top    final          +9.7      0           +7.5      --        0      12,905  5.1%         ``top_ready_path.rst``
37   tile   final          +6.8      0           +10.6     --        0      28,054  62.5%        ``tile_port_budgets.rst``
38   top    final          -14.8     -21.5       +8.4      --        0      12,560  5.1%         ``top_ready_path.rst``
39   top    final          +0.5      0           +8.4      --        0      12,743  5.1%         ``top_ready_path.rst``
40   top    final          +35.6     0           +6.7      --        0      13,921  5.1%         ``top_ready_path.rst``
41   tile   final          +6.8      0           +10.6     --        0      28,054  62.5%        ``tile_port_budgets.rst``
42   top    final          +35.6     0           +6.7      --        0      13,922  5.1%         ``top_ready_path.rst``
===  =====  =============  ========  ==========  ========  ========  =====  ======  ===========  ========================

The RTL changed between runs: the tile had 24,662 cells after synthesis in
runs 1 and 2, 26,522 in run 6 (six lanes) and 25,807 in run 7 (five lanes).
Run 5's top takes its tile views from run 6 and run 8's from run 7. Run 8
also builds the top with equal arms for four-state simulation (7,137 cells
after synthesis against 6,869). Hold is not repaired before the clock tree,
so the hold figures of runs 1 to 8 show only the short paths that the tree
and hold repair had to fix. From run 10 on, the top takes the routed tile's
views of run 9, run 16 those of run 15, runs 19 and 20 those of run 18,
and run 22 those of run 21. Run 10 was stopped before detailed routing, and runs 11 to
13 were judged at global routing. Runs 23 to 37 follow the tile's new port
budgets (``tile_port_budgets.rst``): run 26 takes the views of run 25, runs
28 and 29 those of run 27, run 31 those of run 30, runs 33 to 36 those of
run 32, and runs 38 to 40 those of run 37. Run 24 is run 23 without the
routed threshold trade, and came out the same. Run 41 adds a second
electrical round to the routed repair and leaves the tile of run 37
unchanged; run 42 takes its views, and that round mends the one slew miss
of run 40. Run 40 was repeated with eight threads instead of seven and gave
the same netlist. Runs 41 and 42 are the closed levels.

The final figures of runs 15 to 42 are the flow's own, with SS and FF
loaded in one session. Run 21's hold at FF reads +1.1 ps with FF loaded
alone (``make report-port-slack``), and sign-off, which loads one corner
at a time, found hold met at every corner (+0.3 ps at FF). The sign-off of
the closed levels, runs 41 and 42 as ``make signoff`` rebuilt them from a
clean clone, is recorded in ``signoff.rst`` and ``release_1_0.rst``. A
later ``make signoff`` in one call from a clean clone of commit 1de2a86
rebuilt runs 41 and 42 byte for byte (netlists and DEFs) and signed both
off (``release_1_0.rst``, section 6).

2 Pictures
==========

``mpic_tile.png`` and ``mpic_top.png`` show the routed tile and top of the
last runs, supply straps left out. ``mpic_top_congestion.png`` maps the
top's global route demand over capacity, as described in
``top_route.rst``.
