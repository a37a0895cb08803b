# MPIC: multipath interference corrector

MPIC fits every pixel of a four-frequency iToF camera to a model of two
returns (range and amplitude of a direct and an indirect return) with four
damped Gauss-Newton iterations. It is built in ASAP7 at 1.125 GHz as a top
level `mpic_top` with sixteen instances of one hardened solver tile
`mpic_tile`, with no memory macros. Pixels arrive on a 128-bit valid/ready
stream, a coarse indirect-light map on a 32-bit side stream, results leave
as 64-bit beats, and configuration sits behind APB. From release 1.1 each
result beat gives the nearer return first (MPIC block specification,
section 2.5, Result beat).

![Routed top level: sixteen tiles in two mirrored rows](runs/mpic_top.png)

The tile has five MAC lanes, so a batch of 16 pixels takes B = 208 cycles
of `clk` (86.5 Mpixel/s at 1.125 GHz). **At five lanes the latency is 212
advancing edges of `clk` (B + 4)**, counted from the edge that accepts a
batch's sixteenth pixel beat to the edge that loads its first result beat
into the output register, where an advancing edge is one at which the
registered stall is low. It is the same for every batch, with or without
stalls; at six lanes it would be 196 against the limit of 200. The die is
584.50 x 266.22 um (155,605.6 um2).

## Status

**Release 1.2** is commit c305b18, standby leakage recovery by threshold swaps on release 1.1's routed levels, with nothing else changed: 7,680 logic cells of the tile and 3,526 of the top move to a higher threshold, and no cell is added, removed or moved and no net rerouted. Leakage at SS, 100 C falls 25.7% in the tile (0.3352 to 0.2489 mW), 75.7% at the top (0.3682 to 0.0895 mW) and 29.0% for the whole block (5.732 to 4.072 mW). The aim of 40% is **missed** at the tile and for the block: the swap rule is bound by the tile's slack. Every other check of both levels passes; the tile's leakage goal stands in `signoff/pending`, so the tile's verdict is **SIGNOFF OPEN**, and the top's, whose `levels` check reads the tile's run, is open with it. `make signoff`, run as one call in a fresh clone of c305b18 with `build/` empty, rebuilt releases 1.0 and 1.1 (all 15 files equal their recorded sums), built release 1.2, handed it off and gave SIGNOFF OPEN for `mpic_tile_lp` (28 passed, open: goals) and `mpic_top_lp` (30 passed, open: levels); every project check passed on the new levels, flat timing among them. It took 7,223 s. `signoff run --release` was **not run** for lack of time; it cannot pass while the tile's goal is open (`runs/release_1_2.rst`).

**Release 1.1** is commit 59ad800, a functional ECO on release 1.0 that gives the nearer return first in each result beat. The ECO tile adds 120 cells beside the result register in sites freed from 1,897 fillers, removes and moves no release cell, resizes three for setup and reroutes 243 nets; the top keeps release 1.0's netlist, placement, wiring and SPEF, byte for byte. `make signoff`, run as one call in a fresh clone of 59ad800 with `build/` empty, rebuilt release 1.0 byte for byte and the ECO, and gave SIGNOFF PASS for all four levels (`mpic_tile` 27 checks, `mpic_top` 30, `mpic_tile_eco` 29 and `mpic_top_eco` 31, with their frozen tables and size goals); every project check passed on both releases, flat timing in both modes at SS and FF among them. It took 9,633 s. `signoff run --release` on both ECO configurations then gave SIGNOFF PASS (top 3,077 s, tile 2,146 s) (`runs/release_1_1.rst`, section 7).

**Release 1.0** is commit 98fdf51. Both levels are **signed off**. `make signoff`, run as one call in a fresh clone of 1de2a86 (documents changed only since 98fdf51) with `build/` empty, rebuilt both levels to GDS, built and read back the hand-off, and gave SIGNOFF PASS for `mpic_tile` (27 checks) and `mpic_top` (30 checks, `levels` and the die-area goal among them); every project check passed, flat timing in both modes at SS and FF among them. It took 2,921 s (`runs/release_1_0.rst`, section 6). The recording runs and the release runs with `--release` on the same build also gave SIGNOFF PASS for both levels.

**RTL freeze** is declared at commit 671d5d7: `rtl/` has not changed
since. The die outline above is kept from the freeze on.

The figures below are release 1.1's, from the recording runs of its levels
and the `make signoff` call in a fresh clone of 59ad800
(`runs/release_1_1.rst`), but for the rows marked 1.2, which are release
1.2's from its recording runs and checks at commit c305b18
(`runs/release_1_2.rst`). Where release 1.0's differ, they follow in
brackets, from runs 41 (tile) and 42 (top) in `runs/table.rst` as rebuilt
by `make signoff` (`runs/release_1_0.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS (5% OCV, 27 ps uncertainty) | 889 ps, WNS >= 0 | tile +10.9 ps, top +35.3 ps, flat +6.8 ps | sign-off runs in `runs/signoff.rst`, `runs/flat_timing.rst` |
| Hold at FF (8 ps uncertainty) | WNS >= 0 | tile +10.0 ps, top +6.6 ps, flat +6.7 ps | as above |
| APB clock | 5 ns, asynchronous | timed, crossings listed and checked | top sign-off `crossings` |
| Throughput | >= 72 Mpixel/s | 86.5 Mpixel/s (208 cycles a batch) | bench `workload`, sign-off goal `pixel_rate_mpix_s` |
| Latency | constant, <= B + 8 | 212 = B + 4 in every run, spread 0 | bench, sign-off goals |
| Clock skew across the hierarchy | <= 100 ps | 61.8 ps at SS, 40.2 ps at FF (all 57,826 `clk` registers) | `make check-flat-timing` |
| Insertion delay | <= 595 ps | 456.6 ps at SS | `make check-flat-timing` |
| Outline | about 2.2:1, at most 155,606 um2 | 584.50 x 266.22 um (2.20:1), 155,605.6 um2 | sign-off goal `die_area_um2`, `doc/floorplan.rst` |
| Tile utilisation | 58% at start | 57.9% after scan, 62.7% routed (62.5%) | `make check-utilisation` |
| Channels between tiles | <= 10 um | 8.0 to 8.4 um (columns), 9.72 um (rows) | floorplan check |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.23%, top 1.54% fed at bump sites 50 um apart | sign-off `ir` |
| SLVT share | <= 32% per level | tile 9.6% (9.5%), top 20.7% | `make check-vt-share` |
| Scan | every chain shifts | 4 tile chains, 68 top chains pass | `make check-scan-shift` |
| Control outputs after reset | never unknown | known at every edge | `make check-four-state` |
| Power at TT, bench workload | | tile 4.547 mW (4.544), top 75.05 mW (75.01) | sign-off `power` |
| 1.2: leakage at SS, 100 C | 40% below release 1.1 (aim); goal at most 60% | tile 0.2489 mW (-25.7%, **missed**), top 0.0895 mW (-75.7%), block 4.072 mW (-29.0%, **missed**) | sign-off `power` at SS, goal `leakage_power_mw` |
| 1.2: leakage at TT | | tile 0.0302 mW (-28.1%), top 0.0100 mW (-81.8%), block 0.492 mW (-32.3%) | power-only runs at TT |
| 1.2: total power at TT | no higher than release 1.1 | tile 4.486 mW, top's own cells 2.214 mW, block 73.98 mW; release 1.1: 4.547, 2.305 and 75.05 mW | power-only runs at TT |
| 1.2: setup at SS, hold at FF | WNS >= 0 | tile +12.1 / +10.0 ps, top +15.0 / +6.6 ps, flat +6.8 / +6.7 ps | recording runs, `make lp-checks` |
| 1.2: SLVT share | <= 32% per level | tile 6.0%, top 1.8% | `make lp-checks` |
| 1.2: size of the change | no cell added, removed or moved, no net rerouted; resized at most twice the estimate | 0, 0, 0, 0; 7,680 of 16,486 (tile), 3,526 of 7,358 (top) | sign-off `frozen` and goals |
| Hand-off read-back | same worst slack | 16 of 16 read-backs pass (two levels, two modes, SS and FF, two timers) | `make handoff`, `doc/checks.rst` section 8 |
| Result order | nearer return first (section 2.5) | every class of the rule in the directed run, 64 beats swapped, bit-exact against the model | bench `nearer_return`, `doc/verification.rst` section 8 |
| ECO size | cells added <= 260, none removed or moved, nets <= 400 | 120 added, 0 removed, 0 moved, 3 resized, 243 nets | ECO tile sign-off goals and `frozen` |
| Sign-off | SIGNOFF PASS | all four levels PASS in one `make signoff` call from a clean clone of 59ad800 (9,633 s); ECO levels also PASS in the recording and `--release` runs | `make signoff`, `runs/signoff.rst`, `runs/release_1_1.rst` |
| CI | about 20 minutes | 1,127 s, 10 passed, 0 failed (fresh clone of b412004, empty HOME; ECO groups whole, release 1.0's as lock, design and bench); 2,000 s on ec64058 with both releases whole | `.ci/run` |

## Open items

- Release 1.2's leakage aim of 40% at SS, 100 C is missed at the tile
  (25.7%) and for the whole block (29.0%). The tile's slack binds the
  swap rule (`runs/release_1_2.rst`, sections 4 and 6); the tile's goal
  `leakage_power_mw` is listed in `signoff/pending`, which leaves both
  release 1.2 levels OPEN rather than PASS.
- Release 1.2's recovery stage adds guards of its own to the plan's rules
  (no loss at near-failing setup and hold endpoints, every pin's edge
  bound, the tile's output drivers kept), and one tile hold endpoint keeps
  a loss of 0.10 ps with no swapped cause found, above its floor.

- The ECO tile's frozen table lists no removed filler under `except`,
  since the check counts logic cells only and refuses names that match no
  change. The ECO top's frozen table starts from release 1.0's netlist,
  since the check refuses a starting DEF equal to the final one; its
  placement and wiring are held by `make check-eco-top-layout` instead.
- The bench workload never swaps a beat, so power is measured without the
  swapped order. Two of the 50 drawn tile mutants fall in the order logic
  (both killed). The bench's runs take 40 to 49 s in the sign-off, over
  the 40 s that it advises for gate-level and mutant runs.
- DRC is judged on draws of windows: the tile's 36 of 78 in each run, the
  top's 319 of 1,593 in each run and two further draws (`--seed 2` and `--seed 3`), which passed; the draws may overlap, and the windows left out are not judged. The kit has no LVS deck, so LVS traces metal to pins
  only. The rtl check rests 1,059 of 10,513 tile compare points and 31 of
  11,223 top points on random cycles rather than proof.
- The top's `res_ready` path to the loader's `pix_ready` register ranged
  over 90 ps of slack between rebuilds with the same RTL
  (`runs/top_ready_path.rst`). It meets by 58.9 ps in run 42, but any
  rebuild of the top must be followed by its sign-off.
- OpenSTA leaves registers behind clock gates with a held enable untimed
  unless the cell library is read with the gates' falling-edge condition
  removed; the hand-off read-back does this and its manifest says so.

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
    make handoff-1.0   # release 1.0's views, plain SDC of each mode and a manifest in build/handoff, read back
    make eco           # release 1.1: the ECO tile on release 1.0's routed tile, its views, the top's GDS
    make eco-handoff   # release 1.1's views and SDC in build/handoff_eco, read back
    make eco-checks    # the project's checks on release 1.1's levels
    make lp            # release 1.2: threshold swaps on release 1.1's routed levels, views, GDS
    make handoff       # the newest release's (1.2) views and SDC in build/handoff_lp, read back
    make lp-checks     # the project's checks on release 1.2's levels
    make check-release-sums   # releases 1.0 and 1.1 against runs/release_sums.sha256
    make signoff       # release 1.2 signed off (two runs) and checked; 1.0 and 1.1 rebuilt and compared
    make signoff-1.0   # release 1.0 handed off, signed off and checked
    make signoff-1.1   # release 1.1 handed off, signed off and checked

The test command is `make test`, which `.ci/run` calls.

Release 1.1 is made from release 1.0's files and one patch,
`eco/nearer_return_first.patch`, which make applies to a copy of `rtl/` and
`tb/` under `build/eco/src`. The files that build release 1.0 are left as
they were, and `make gds views` still rebuilds release 1.0 byte for byte.

The project's own checks cover what the sign-off command does not: scan
shift through every chain (`make check-scan-shift`), a four-state run in
which no control output is unknown after reset (`make check-four-state`),
flat timing of both levels with skew and insertion delay
(`make check-flat-timing`), tile utilisation (`make check-utilisation`),
SLVT share (`make check-vt-share`) and the CI floorplan check
(`make check-floorplan`). Each is seen to refuse a bad input from
`tests/cases` (`make test-checks`, `make test-check-floorplan`). The
hand-off read-back refuses a changed SDC (`make test-handoff`). For
release 1.1, `make check-eco-top-layout` holds the top's DEF, netlist, SPEF
and SDC to release 1.0's, byte for byte, and refuses a copy with one cell
moved by a site (`make test-check-eco-top-layout`).

Release 1.2 is made by the recovery stage of `eco/leakage.mk`
(`flow/lib/vt_recover.tcl`) on release 1.1's routed databases, which make
still rebuilds from their own files. `make check-release-sums` holds the
netlists, DEFs and SPEFs of releases 1.0 and 1.1 to their recorded sums
and refuses a changed file (`make test-check-release-sums`), and
`make test-recover-transition` shows the stage's transition rule reject
swaps. The stage reads release 1.1's parasitics as the sign-off extracts
them, from runs of `signoff` with `--only parasitics` on release 1.1's
configurations, and the flow's own extraction as well.
