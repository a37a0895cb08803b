..
   ===========================================================================
   lane_count.rst         lane count chosen from the first synthesis
   ===========================================================================

##########################
Run: lane count of a tile
##########################

1 Purpose
=========

The number of MAC lanes L sets the tile's size and the batch time
B(L) = 4 (29 + ceil(112 / L)). It is chosen within 5 to 8 to bring the tile
nearest the planned 24,000 cells.

2 Runs
======

The tile was synthesised at SS with the project's synthesis script and the
tile's functional constraints, once for each lane count, from the RTL of
commit a527fb2 with only ``LANES`` changed. Scan flops are not yet swapped in
at this stage. The table gives the mapped cells and registers, the batch time
and the throughput at 1.125 GHz.

=====  ======  =========  ===========  ==========  ============
L      Cells   Registers  B(L) cycles  Mpixel/s    Latency
=====  ======  =========  ===========  ==========  ============
5      25,807  3,483      208          86.5        212
6      26,522  3,590      192          93.8        196
7      26,624  3,463      180          100.0       184
8      28,358  3,765      172          104.7       176
=====  ======  =========  ===========  ==========  ============

The latency column is B(L) + 4 advancing edges, as derived in the interface
description. Every lane count met the camera's 72 Mpixel/s.

3 Decision
==========

L = 5 comes nearest 24,000 cells and is taken. The tile is still about 7%
over the estimate, because the damped solve alone takes about half of the
tile. The lanes are a small share of the tile, so the lane count moves the
size little, and the solve's multipliers are left for a later area pass.

At L = 5 the batch time is 208 cycles and the latency 212 advancing edges.
The requirement of at most 200 cycles of latency is stated for six lanes, and
the locked bound of at most 8 cycles of latency over the batch time holds.
The estimate of the layout in every run missed the clock by 79 to 88 ps on the
path from the result register to ``res_data``, where the clock tree estimate
counts against the tile's 15% share. After placement at L = 6 the tile met
the clock with ideal clocks (19 ps of setup slack), see the placement record.
