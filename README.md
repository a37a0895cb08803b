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
  These checks and the read-back below make `make signoff` end with a
  failed step although both levels pass.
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
  traces metal to pins only. The sign-off's mutant runs note survivors in
  the phasor, solver, prior interpolation and decode logic, which the
  locked testbench does not kill; the check passes.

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
    make handoff         # the newest release's views, SDC and manifest, read back
    make r13-checks      # the project's checks on release 1.3's levels
    make tile-1-3-checks # release 1.3's tile against release 1.1's interface
    make signoff         # release 1.3 signed off and checked; 1.0 to 1.2 rebuilt and compared
    make signoff-1.0     # and signoff-1.1, signoff-1.2: the earlier releases

The test command is `make test`. `.ci/run` in a fresh clone of commit
4473528 with an empty `HOME` took 842 s (10 passed, 0 failed). The
project's own checks, each seen to refuse a bad input, are described in `doc/checks.rst`; the design review
findings and their cover in `doc/design_review.rst`.
