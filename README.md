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

Figures come from the build of commit e5277a7 (the tile's files are those
of 724fded): the sign-off runs of `mpic_tile_2_0` and `mpic_top_2_0`, the
power-only run at TT, and `make r20-checks`, `make check-floorplan-2-0`,
`make r20-handoff` and `make r20-loads-table` on the same build
(`runs/release_2_0_closure.rst`, section 11;
`runs/release_2_0_closure_signoff.txt`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS (889 ps, 5% OCV, 27 ps uncertainty) | WNS >= 0 | tile +1.0 ps, top +7.1 ps, flat +0.9 ps | sign-off `slack`; `make r20-checks` |
| Hold at FF (8 ps uncertainty) | WNS >= 0 | tile +11.1 ps, top +9.4 ps, flat +10.0 ps | as above |
| Clock skew across the hierarchy | <= 100 ps | 79.7 ps at SS, 51.0 ps at FF | `make r20-checks` (flat) |
| Insertion delay | <= 595 ps | 519.9 ps at SS | as above |
| Port register clock skew at the top | within 5% of the period (44.45 ps) | `pix_ready` register 55.1 ps after the mean (**open**) | top sign-off `clocks` |
| Static IR drop | tile 1%, top 2% (closure: 1.9%) | tile 0.22%; top 1.30% VDD / 1.21% VSS | sign-off `ir` |
| Leakage at SS, 100 C | tile <= 0.2011 mW, top's own <= 0.2209 mW | tile 0.1992 mW, top's own 0.0608 mW, block 3.249 mW | sign-off `power`, goal `leakage_power_mw` |
| Total power at TT | stated beside release 1.3 | tile 5.044 mW, top's own 2.388 mW, block 83.09 mW (0.886 mW per Mpixel/s; release 1.3: 75.57 mW, 0.874) | power-only runs at TT |
| Die area | <= 166,704 um2 | 166,704 um2 (601.776 x 277.020 um) | top sign-off goal `die_area_um2` |
| SLVT share | <= 32% per level | tile 2.1%, top 0.4% | `make r20-checks` |
| Tile utilisation | within 55 to 70% | 63.3% (58.1% after the scan swap) | `make r20-checks`, `make check-floorplan-2-0` |
| Scan | every chain shifts | 4 tile chains, 68 top chains | `make r20-checks` |
| Control outputs after reset | never unknown | known at 3,189 core and 558 APB edges | `make r20-checks` |
| Throughput, latency | >= 72 Mpixel/s; constant, <= B + 8 | 192 cycles a batch (93.75 Mpixel/s); 196 = B + 4, spread 0 | bench in both sign-off runs |
| Tile output loads at the top | at most the tile's constraint | 68 of 68, least headroom 1.72 fF (the top's wire and load pins; the tile's own wire to each pin is left out) | `make r20-loads-table` |
| Hand-off views | built and read back | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC of both levels; read-back 14 of 16 runs (top shift mode, **open**) | `make r20-handoff` |
| Sign-off | SIGNOFF PASS | tile SIGNOFF PASS (28 passed); top SIGNOFF FAIL (28 passed; `clocks` port register skew, and `record` on the rows of the build before, since written again) (**open**) | full `signoff run` on both levels |

## Releases

| Release | Commit | Change | Verdict | Record |
|---|---|---|---|---|
| 1.0 | 98fdf51 | first release | both levels SIGNOFF PASS, `make signoff` from a clean clone (2,921 s) | `runs/release_1_0.rst` |
| 1.1 | 59ad800 | nearer return first, ECO on 1.0's routed tile | four levels SIGNOFF PASS, `make signoff` from a clean clone (9,633 s), `--release` PASS | `runs/release_1_1.rst` |
| 1.2 | c305b18 | threshold swaps on 1.1's routed levels | SIGNOFF OPEN: tile leakage 25.7% below 1.1 against the 40% aim (listed in `signoff/pending`) | `runs/release_1_2.rst` |
| 1.3 | 4473528 | tile placed and routed again for leakage, 1.2's top | both levels SIGNOFF PASS, `make signoff` from a clean clone (4,339 s; make ends with status 2 on the listed interface misses below), `--release` PASS on both | `runs/release_1_3.rst` |
| 2.0 | e5277a7 (build) | six MAC lanes, new outline | tile SIGNOFF PASS; top SIGNOFF FAIL (port register skew); no clean-clone `make signoff` or `--release` yet | `runs/release_2_0.rst`, `runs/release_2_0_closure.rst` |

## Open items

- Release 2.0's top is not signed off: the `pix_ready` register, whose
  clock three buffers delay so that `res_ready` reaches it in time, is
  clocked 55.1 ps after the mean register arrival at SS, against the 5%
  of the period (44.45 ps) that a port register may lie off it. With two
  buffers (release 1.0's) `res_ready` missed that register by 6.1 ps in
  the flow; the third was added on a misreading of the register's clock arrival, compared with the mean before routing
  (`runs/release_2_0_closure.rst`, section 11).
- The hand-off read-back of release 2.0's top fails in the shift mode at
  SS and FF: OpenSTA's worst setup to the cells (over 5 ns of slack, an
  APB input path at slews up to 132 ps) differs from the flow's by
  10.8 ps and 6.5 ps, outside the check's 1.5 ps bound (`make
  r20-handoff`).
- `make signoff` from a clean clone and the `--release` runs were not
  made for release 2.0: the top does not pass. Releases 1.0 to 1.3 were
  rebuilt on this machine and equal their 28 recorded sums (`make
  check-release-sums`).
- Release 2.0's tile port arcs were not compared again with the first
  pass on the final build, since the first pass's views were not rebuilt;
  on the build of a8d77f0 21 of 24 groups had moved by more than 5 ps.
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

`make signoff` ends with status 0 only when release 2.0's levels, its
side checks and its loads check pass, which the build of e5277a7 does
not (the top's port register skew and the top's hand-off read-back).

The test command is `make test`. `.ci/run` in a fresh clone of commit
94884a2 with an empty `HOME` took 961 s (15 passed, 0 failed). The
project's own checks, each seen to refuse a bad input, are described in `doc/checks.rst`; the design review
findings and their cover in `doc/design_review.rst`.
