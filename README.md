# MPIC: multipath interference corrector

MPIC fits every pixel of a four-frequency iToF camera to a model of two
returns (range and amplitude of a direct and an indirect return) with four
damped Gauss-Newton iterations. It is built in ASAP7 at 1.125 GHz as a top
level `mpic_top` with sixteen instances of one hardened solver tile
`mpic_tile`, with no memory macros. Pixels arrive on a 128-bit valid/ready
stream, a coarse indirect-light map on a 32-bit side stream, results leave
as 64-bit beats (nearer return first from release 1.1), and configuration
sits behind APB. A batch of 16 pixels takes 208 cycles of `clk` (86.5
Mpixel/s) with a constant latency of 212 advancing edges (B + 4).

![Routed top level: sixteen tiles in two mirrored rows](runs/mpic_top.png)

## Release 2.0, in progress

Release 2.0 is the six-lane derivative: release 1.1's RTL with six MAC
lanes, 192 cycles a batch (93.75 Mpixel/s) and a latency of 196 edges.
Its first pass is routed at both levels with GDS and views, and neither
level is signed off yet. Figures come from the build of commit 0b6dc6c
(`runs/release_2_0.rst`, `runs/release_2_0_signoff.txt`).

| Item | State |
|---|---|
| Outline (to be locked) | tile 60.858 x 126.900 um (58.0% after the scan swap), die 601.776 x 277.020 um, 166,704.0 um2, 2.17 : 1 |
| Cells | tile 28,204 after synthesis, 31,048 routed; top's own 7,277 and 13,906 |
| Bench | 192 cycles, latency 196, spread 0, in Verilator and the four-state simulator |
| Tile sign-off | SIGNOFF FAIL, 26 passed: setup +9.3 ps, hold +10.2 ps; leakage 0.2013 mW against 0.2011 (**open**); no recorded row |
| Top sign-off | SIGNOFF FAIL, 26 passed: `pix_valid` to a loader clock gate -20.5 ps at SS (**open**), IR drop 2.23% against 2% (**open**), leakage 0.0684 mW; no recorded row |
| Flat run | -19.2 ps on the same path at SS, clean at FF and in shift mode; skew 49.9 ps, insertion 507.2 ps |
| Project checks, hand-off | SLVT share, utilisation, floorplan, scan shift, four-state and the hand-off read-back pass |
| Block leakage at SS | 3.289 mW against 3.439 mW |

## Release 1.3, measured

Release 1.3 is the tile placed and routed again for leakage, under
release 1.2's top (`runs/release_1_3.rst`). Figures come from the
recording sign-off runs of `mpic_tile_1_3` and `mpic_top_1_3` on the build
of commit 3aae50a (the top's recorded again on that build at f11fd6c),
the power-only runs at TT and `make r13-checks` on the same build; the
release at commit 4473528 rebuilt both levels from a clean clone with the
same netlists and DEFs, and its runs matched every recorded figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS (889 ps, 5% OCV, 27 ps uncertainty) | WNS >= 0 | tile +14.3 ps, top +9.9 ps, flat +9.4 ps | tile and top sign-off `slack`; `make check-flat-timing` |
| Hold at FF (8 ps uncertainty) | WNS >= 0 | tile +9.9 ps, top +6.6 ps, flat +6.7 ps | as above |
| Leakage at SS, 100 C | 40% below release 1.1 (aim); goal at most 60% | tile 0.1775 mW (-47.0%), top's own cells 0.0896 mW (-75.7%), block 2.930 mW (-48.9%) | sign-off `power` at SS, goal `leakage_power_mw` |
| Total power at TT | no higher than release 1.1 | tile 4.584 mW (release 1.1: 4.547, **higher**), top's own cells 2.222 mW (2.305), block 75.57 mW (75.05, **higher**) | power-only runs at TT |
| Clock skew across the hierarchy | <= 100 ps | 61.8 ps at SS, 39.5 ps at FF | `make check-flat-timing` |
| Insertion delay | <= 595 ps | 456.6 ps at SS | `make check-flat-timing` |
| Tile clock against release 1.1 | latency 10 ps, skew +5 ps, port registers 2 ps | latency -0.2 / 0.0 ps, skew -1.4 / -0.8 ps, 4 of 417 port registers up to 2.04 ps at SS (**missed**), none at FF | `make check-tile-1-3-clock` |
| Tile port arcs against release 1.1 | at most 2 ps worse | 15 port groups at SS and 10 at FF worse, up to 17.5 ps (**missed**) | `make check-tile-1-3-arcs` |
| Tile outline, pins, LEF abstract | release 1.1's | equal (frozen pins, pin order, outline; LEF equal from MACRO on) | tile sign-off `frozen`; `make check-tile-1-3-abstract` |
| Top layout | release 1.1's, 0 added, removed, moved, rerouted | 0 added, removed, moved, rerouted; 3,526 resized (at most 3,529, three stepped back down a threshold) | top sign-off `frozen`, goals |
| SLVT share | <= 32% per level | tile 0.7%, top 1.8% | `make check-vt-share` |
| Tile utilisation | within 55 to 70% | 66.8% | `make check-utilisation` |
| Scan | every chain shifts | 4 tile chains (release 1.1's), 68 top chains | `make check-scan-shift` |
| Control outputs after reset | never unknown | known at 3,189 core and 558 APB edges | `make check-four-state` |
| Throughput, latency | >= 72 Mpixel/s; constant, <= B + 8 | 208 cycles a batch; 212 = B + 4 | bench in the tile sign-off |
| Sign-off | SIGNOFF PASS | tile PASS (29 checks), top PASS (31 checks), in `make signoff` from a clean clone of 4473528 and with `--release` | `signoff run` on both levels |

## Releases

| Release | Commit | Change | Verdict | Record |
|---|---|---|---|---|
| 1.0 | 98fdf51 | first release | both levels SIGNOFF PASS, `make signoff` from a clean clone (2,921 s) | `runs/release_1_0.rst` |
| 1.1 | 59ad800 | nearer return first, ECO on 1.0's routed tile | four levels SIGNOFF PASS, `make signoff` from a clean clone (9,633 s), `--release` PASS | `runs/release_1_1.rst` |
| 1.2 | c305b18 | threshold swaps on 1.1's routed levels | SIGNOFF OPEN: tile leakage 25.7% below 1.1 against the 40% aim (listed in `signoff/pending`) | `runs/release_1_2.rst` |
| 1.3 | 4473528 | tile placed and routed again for leakage, 1.2's top | both levels SIGNOFF PASS, `make signoff` from a clean clone (4,339 s; make ends with status 2 on the listed interface misses below), `--release` PASS on both | `runs/release_1_3.rst` |
| 2.0 | in progress | six MAC lanes, new outline | first pass routed, not signed off | `runs/release_2_0.rst` |

## Open items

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
  These checks and the read-back below make `make signoff-1.3` end with
  a failed step although both levels pass.
- 123 of the tile's 335 endpoints under 15 ps lie under their setup floor
  (design review, L6): 94 port paths, 29 of the solver's up to 3.7 ps, and
  the register that the port delays count from
  (`runs/release_1_3_floor.tsv`).
- The hand-off read-back of release 1.3 passes 15 of 16 runs: in the
  tile's shift mode at SS, OpenSTA's worst setup to the cells (5,645 ps
  of slack) differs from the flow's by 2.5 ps, outside the check's 1.5 ps
  bound (`make r13-handoff`).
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

    make test            # what CI runs (.ci/run)
    make gds views       # release 1.0's levels, routed, with GDS and views
    make eco lp          # releases 1.1 and 1.2
    make release-1-3     # release 1.3's tile and top, GDS and views
    make release-2-0     # release 2.0's tile and top, GDS and views
    make handoff-2.0     # release 2.0's views, SDC and manifest, read back
    make r20-checks      # the project's checks on release 2.0's levels
    make signoff         # release 2.0 signed off and checked; 1.0 to 1.3 rebuilt and compared
    make signoff-1.3     # release 1.3 with its interface checks against release 1.1
    make signoff-1.0     # and signoff-1.1, signoff-1.2: the earlier releases

`make signoff` ends with status 0 only when release 2.0's levels and its
side checks pass, which its first pass does not.

The test command is `make test`. `.ci/run` in a fresh clone of commit
5777f0e with an empty `HOME` took 997 s (14 passed, 0 failed). The
project's own checks, each seen to refuse a bad input, are described in `doc/checks.rst`; the design review
findings and their cover in `doc/design_review.rst`.
