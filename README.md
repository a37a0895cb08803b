# MPIC: multipath interference corrector

MPIC fits every pixel of a four-frequency iToF camera to a model of two
returns (range and amplitude of a direct and an indirect return) with four
damped Gauss-Newton iterations. It is built in ASAP7 at 1.125 GHz as a top
level `mpic_top` with sixteen instances of one hardened solver tile
`mpic_tile`, with no memory macros. Pixels arrive on a 128-bit valid/ready
stream, a coarse indirect-light map on a 32-bit side stream, results leave
as 64-bit beats (nearer return first), and configuration sits behind APB.

Release 2.0, the newest, is the six-lane derivative: each tile has six MAC
lanes, so a batch of 16 pixels takes 192 cycles of `clk` (93.75
Mpixel/s) with a constant latency of 196 advancing edges (B + 4). Its die
is 601.776 x 277.020 um. Release 1.3, with five lanes, takes 208 cycles
and 212 edges on a die of 584.50 x 266.22 um.

![Release 2.0's routed top: sixteen tiles in two mirrored rows](runs/mpic_top_2_0.png)

## Release 2.0, measured

Figures come from the build of commit e8f9562 (the tile's files are those
of 724fded): the sign-off runs of `mpic_tile_2_0` and `mpic_top_2_0`, the
power-only runs at TT, and `make r20-checks`, `make check-floorplan-2-0`,
`make r20-handoff` and `make r20-loads-table`, which `make signoff` ran in
a clean clone of that commit, with `make r20-port-table` on the same
build in the working tree (`runs/release_2_0_closure.rst`, section 12;
`runs/release_2_0_closure_signoff.txt`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS (889 ps, 5% OCV, 27 ps uncertainty) | WNS >= 0 | tile +1.0 ps, top +15.2 ps, flat +0.9 ps | sign-off `slack`; `make r20-checks` |
| Hold at FF (8 ps uncertainty) | WNS >= 0 | tile +11.1 ps, top +10.2 ps, flat +10.8 ps | as above |
| Clock skew across the hierarchy | <= 100 ps | 61.0 ps at SS, 40.5 ps at FF | `make r20-checks` (flat) |
| Insertion delay | <= 595 ps | 501.0 ps at SS | as above |
| Port register clock skew at the top | within 5% of the period (44.45 ps) | 37.7 ps (the `pix_ready` register) | top sign-off `clocks` |
| Static IR drop | tile 1%, top 2% (closure: 1.9%) | tile 0.22%; top 1.30% VDD / 1.21% VSS | sign-off `ir` |
| Leakage at SS, 100 C | tile <= 0.2011 mW, top's own <= 0.2209 mW | tile 0.1992 mW, top's own 0.0570 mW, block 3.245 mW | sign-off `power`, goal `leakage_power_mw` |
| Total power at TT | stated beside release 1.3 | tile 5.044 mW, top's own 2.455 mW, block 83.16 mW (0.887 mW per Mpixel/s; release 1.3: 75.57 mW, 0.874) | power-only runs at TT |
| Die area | <= 166,704 um2 | 166,704 um2 (601.776 x 277.020 um) | top sign-off goal `die_area_um2` |
| SLVT share | <= 32% per level | tile 2.1%, top 0.4% | `make r20-checks` |
| Tile utilisation | within 55 to 70% | 63.3% (58.1% after the scan swap) | `make r20-checks`, `make check-floorplan-2-0` |
| Scan | every chain shifts | 4 tile chains, 68 top chains | `make r20-checks` |
| Control outputs after reset | never unknown | known at 3,189 core and 558 APB edges | `make r20-checks` |
| Throughput, latency | >= 72 Mpixel/s; constant, <= B + 8 | 192 cycles a batch (93.75 Mpixel/s); 196 = B + 4, spread 0 | bench in both sign-off runs |
| Tile output loads at the top | at most the tile's constraint | 68 of 68, least headroom 1.72 fF (the top's wire and load pins; the tile's own wire to each pin is left out) | `make r20-loads-table` |
| Hand-off views | built and read back | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC of both levels; read-back 16 of 16 runs | `make r20-handoff` |
| Sign-off | SIGNOFF PASS | both levels SIGNOFF PASS (tile 27, top 29 passed in the clean clone, whose lock group is N/A there; `signoff lock` passes in the working tree); `--release` PASS on both in the same clone | `make signoff`, `signoff run --release` |

## Releases

| Release | Commit | Change | Verdict | Record |
|---|---|---|---|---|
| 1.0 | 98fdf51 | first release | both levels SIGNOFF PASS, `make signoff` from a clean clone (2,921 s) | `runs/release_1_0.rst` |
| 1.1 | 59ad800 | nearer return first, ECO on 1.0's routed tile | four levels SIGNOFF PASS, `make signoff` from a clean clone (9,633 s), `--release` PASS | `runs/release_1_1.rst` |
| 1.2 | c305b18 | threshold swaps on 1.1's routed levels | SIGNOFF OPEN: tile leakage 25.7% below 1.1 against the 40% aim (listed in `signoff/pending`) | `runs/release_1_2.rst` |
| 1.3 | 4473528 | tile placed and routed again for leakage, 1.2's top | both levels SIGNOFF PASS, `make signoff` from a clean clone (4,339 s; make ends with status 2 on the listed interface misses below), `--release` PASS on both | `runs/release_1_3.rst` |
| 2.0 | e8f9562 | six MAC lanes, new outline | both levels SIGNOFF PASS, `make signoff` from a clean clone (5,957 s), `--release` PASS on both | `runs/release_2_0.rst`, `runs/release_2_0_closure.rst` |

## Open items

- Release 2.0's tile port arcs moved from the first pass by more than
  5 ps in 24 of 24 port groups at SS (up to 44.4 ps) and 21 of 24 at FF
  (design review, D4): the tile was synthesised again for its final loads.
  The top was built on the final views, and its sign-off and the flat run
  time those arcs.
- CI takes 1,569 s, over its 20-minute aim (Building and testing).
- The setup slack at SS is small at the tile (+1.0 ps at sign-off, +0.7
  ps on the flow's extraction) and flat (+0.9 ps): the tile's setup ECO
  was held to one cell to keep the leakage goal (0.1992 mW against
  0.2011 mW).
- Total power at TT is higher than release 1.1's at the tile (4.584
  against 4.547 mW) and for the block (75.57 against 75.05 mW). By class
  of cell, 192 more setup-repair buffers draw 59.2 uW more; the rest
  about evens out (`runs/release_1_3.rst`, section 7.2,
  `make r13-power-by-class`).
- The tile's port arcs are more than 2 ps worse than release 1.1's in 15
  port groups at SS and 10 at FF (up to 17.5 ps, most at the tables' far
  corners), and 4 of 417 port registers are clocked up to 2.04 ps early at
  SS (design review, L4). The top closed against them after three of its
  buffers stepped back down a threshold, and the flat run is clean.
  These checks make `make signoff-1.3` end with a failed step although
  both levels pass.
- 123 of the tile's 335 endpoints under 15 ps lie under their setup floor
  (design review, L6): 94 port paths, 29 of the solver's up to 3.7 ps, and
  the register that the port delays count from
  (`runs/release_1_3_floor.tsv`).
- The leakage estimate of release 1.3 (215 to 235 uW) used the Liberty's
  stateless leakage and was a fifth above the sign-off's 177.5 uW.
- Release 1.2 stays SIGNOFF OPEN: its tile's leakage goal is listed in
  `signoff/pending`.
- DRC is judged on draws of windows, and the kit has no LVS deck, so LVS
  traces metal to pins only.
- The sign-off's mutant check passes at every level. Each survivor has a
  verdict in the verification document (sections 7 to 9).

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, the tools named in `tools/README.rst`, and
the installed `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs a level off. Make `build/` a link to a folder with room
for the databases. Each stage is redone only when its inputs' content
changes.

    make test                # what CI runs (.ci/run)
    make gds views           # release 1.0's levels, routed, with GDS and views
    make eco lp              # releases 1.1 and 1.2
    make release-1-3         # release 1.3's tile and top, GDS and views
    make release-2-0         # release 2.0's tile and top, GDS and views
    make handoff-2.0         # release 2.0's views, SDC and manifest, read back
    make r20-checks          # the project's checks on release 2.0's levels
    make check-floorplan-2-0 # release 2.0's floorplan check, tile and top
    make r20-port-table      # release 2.0's tile port groups at the top and flat
    make signoff             # release 2.0 signed off and checked; 1.0 to 1.3 rebuilt and compared
    make signoff-1.3         # release 1.3 with its interface checks against release 1.1
    make signoff-1.0         # and signoff-1.1, signoff-1.2: the earlier releases

`make signoff` rebuilds releases 1.0 to 1.3 and compares them with their
recorded sums, builds release 2.0, and runs its four-state bench,
`r20-checks`, `check-floorplan-2-0` and `r20-handoff` beside the tile's
sign-off run, then the top's sign-off run and `r20-loads-table`. It ends
with status 0 only when both release 2.0 levels read SIGNOFF PASS and
every other step passes. In a clean clone of commit e8f9562 it ended with
status 0 after 5,957 s.

CI (`make test`, called by `.ci/run`) runs the lock, design, bench,
coverage and mutant groups of release 2.0's levels and the lock, design
and bench groups of the earlier levels. It takes release 2.0's tile
through global placement and scan stitching, proves that netlist equal to
its RTL and runs its floorplan check, and runs `signoff run --early` on
the stitched tile's DEF and on the top's synthesized netlist, which needs
the routed tile's views. `.ci/run` in a fresh clone of commit a101aef
with an empty `HOME` and nothing else running passed 14 of 14 groups in
1,569 s, over the 20-minute aim, since the early sign-off of the top
needs the tile routed through its threshold swaps. The lock group reads
N/A where the locked files are not beside the clone. The project's own
checks, each seen to refuse a bad input, are described in
`doc/checks.rst`, and the design review findings and their cover in
`doc/design_review.rst`.
