# MPIC: multipath interference corrector

MPIC fits every pixel of a four-frequency iToF camera to a model of two
returns (range and amplitude of a direct and an indirect return) with four
damped Gauss-Newton iterations. It is built in ASAP7 at 1.125 GHz as a top
level `mpic_top` with sixteen instances of one hardened solver tile
`mpic_tile`, with no memory macros. Pixels arrive on a 128-bit valid/ready
stream, a coarse indirect-light map on a 32-bit side stream, results leave
as 64-bit beats, and configuration sits behind APB.

![Routed top level: sixteen tiles in two mirrored rows](runs/mpic_top.png)

The tile has five MAC lanes, so a batch of 16 pixels takes 208 cycles
(86.5 Mpixel/s). **The latency from a batch's sixteenth input beat to its
first result beat is 212 advancing (unstalled) clock edges, the same for
every batch**: B + 4, which at six lanes would be 196 against the limit of
200. The die is 584.50 x 266.22 um (155,605.6 um2).

## Status

The design is **not signed off**. Both levels are routed to GDS, with
their hand-off views, and a whole sign-off run of each is on record. The
tile's sign-off is OPEN on one item: setup at SS misses by 3.9 ps on the
capture registers of its load and broadcast inputs, against the tile's
15% share of those paths (`signoff/pending`). Timed flat, with the top in
place of the budgets, those paths meet by over 100 ps and the whole block
meets setup and hold in both modes at SS and FF. The top's sign-off is
OPEN only on `levels`, which follows the tile's open item: its 28 other
checks pass.

**RTL freeze** is declared at commit 671d5d7: `rtl/` has not changed
since, and any later change needs a reason from a report, a review or a
failing test. The die outline above is kept from the freeze on.

The figures below come from the levels of runs 21 and 22 in
`runs/table.rst`, built from commit 1ed0fdd, unless a row names another.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS (5% OCV, 27 ps uncertainty) | 889 ps, WNS >= 0 | tile -3.9 ps (41 port endpoints, listed open); top +26.5 ps; flat +0.5 ps | sign-off runs in `runs/signoff.rst`, `runs/flat_timing.rst` |
| Hold at FF (8 ps uncertainty) | WNS >= 0 | tile +0.3 ps, top +8.5 ps, flat +4.1 ps | as above |
| APB clock | 5 ns, asynchronous | timed, crossings listed and checked | top sign-off `crossings` |
| Throughput | >= 72 Mpixel/s | 86.5 Mpixel/s (208 cycles a batch) | bench `workload`, sign-off goal `pixel_rate_mpix_s` |
| Latency | constant, <= B + 8 | 212 = B + 4 in every run, spread 0 | bench, sign-off goals |
| Clock skew across the hierarchy | <= 100 ps | 41.8 ps at SS, 26.6 ps at FF (all 57,826 `clk` registers) | `make check-flat-timing` |
| Insertion delay | <= 595 ps | 419.2 ps at SS | `make check-flat-timing` |
| Outline | about 2.2:1 | 584.50 x 266.22 um (2.20:1) | `doc/floorplan.rst` |
| Tile utilisation | 58% at start | 58.0% after scan, 63.8% routed | `make check-utilisation`, `runs/review_findings.rst` |
| Channels between tiles | <= 10 um | 8.0 to 8.4 um (columns), 9.72 um (rows) | floorplan check |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.19%, top 1.55% fed at bump sites 50 um apart | sign-off `ir` |
| SLVT share | <= 32% per level | tile 8.8%, top 19.0% | `make check-vt-share` |
| Scan | every chain shifts | 4 tile chains, 68 top chains pass | `make check-scan-shift` |
| Control outputs after reset | never unknown | known at every edge | `make check-four-state` |
| Power at TT, bench workload | | tile 4.57 mW, top 75.4 mW | sign-off `power` |
| Sign-off | SIGNOFF PASS | tile OPEN (25 pass, slack open); top OPEN (28 pass, levels open) | `signoff run`, `runs/signoff.rst` |

## Open items

- Tile setup at SS, -3.9 ps on 41 load and broadcast capture registers
  (`signoff/pending`, `runs/tile_route.rst` section 6). The flow already
  trades hold slack for setup on these paths; what is left is within
  3 ps of the point where setup at SS and hold at FF can no longer both
  be met inside the 15% share.
- DRC is judged on a draw of windows: the tile's 36 of 78 in the recorded
  run and three further draws, the top's 319 of 1,593 in one draw. The kit
  has no LVS deck, so LVS traces metal to pins only.
- CI takes about 23 minutes (a fresh clone of commit f7b6846 with an
  empty HOME: 7 passed, 0 failed, 1,352 s), most of it the top's mutant
  check.
- `make signoff` was run in parts: `make handoff` from a fresh clone, and
  both whole sign-off runs and `make checks` on the same commit's levels in
  the working tree.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and top-level testbench |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | layout flow library and the files of each level |
| `tools/` | tool commands, the synthesis script and tool versions (see `tools/README.rst`) |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, floorplan, verification, review findings |
| `runs/` | run table, run records, sign-off excerpts and pictures |
| `tests/` | inputs of the project's own checks |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, the tools named in `tools/README.rst`, and the
installed `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS signs a level off. Make `build/` a link to a folder with room
for the databases, or let make create it. Each layout stage saves its
database and is redone only when the content of its inputs changes.

    make test          # what CI runs: sign-off groups on the RTL, flow through stitching, checks
    make place         # both levels through detailed placement
    make gds views     # both levels routed, with GDS, LEF and Liberty at SS, TT and FF
    make handoff       # GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff
    make signoff       # both levels to GDS, both whole sign-off runs, then the project's checks

The test command is `make test`, which `.ci/run` calls.

The project's own checks cover what the sign-off command does not: scan
shift through every chain (`make check-scan-shift`), a four-state run in
which no control output is unknown after reset (`make check-four-state`),
flat timing of both levels with skew and insertion delay
(`make check-flat-timing`), tile utilisation (`make check-utilisation`),
SLVT share (`make check-vt-share`) and the CI floorplan check
(`make check-floorplan`). Each is seen to refuse a bad input from
`tests/cases` (`make test-checks`, `make test-check-floorplan`).
