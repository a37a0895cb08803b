# MPIC: multipath interference corrector

MPIC fits every pixel of a four-frequency iToF camera to a model of two
returns (range and amplitude of a direct and an indirect return) with four
damped Gauss-Newton iterations. It is built in ASAP7 at 1.125 GHz as a top
level `mpic_top` with sixteen instances of one hardened solver tile
`mpic_tile`, with no memory macros. Pixels arrive on a 128-bit valid/ready
stream, a coarse indirect-light map on a 32-bit side stream, results leave
as 64-bit beats, and configuration sits behind APB.

![Placed top level: sixteen tiles in two mirrored rows](runs/mpic_top.png)

The tile has five MAC lanes, so a batch of 16 pixels takes 208 cycles
(86.5 Mpixel/s) and the latency from a batch's sixteenth input beat to its
first result beat is 212 unstalled cycles, the same for every batch.

## Status

The design is **not signed off**. Both levels are placed at full size and
meet setup at the slow corner with ideal clocks. Clock trees, routing, GDS
and the whole sign-off runs are not done yet. The table gives each target of
the specification against what has been measured, with the run and the
commit it comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps setup uncertainty | 889 ps, WNS >= 0 | tile +22.3 ps, top +25.1 ps after placement, ideal clocks | runs 7 and 8 of `runs/table.rst`, commit 9ec05fe |
| APB clock | 5 ns, asynchronous | constrained, timed with the top above | run 8 |
| Hold at FF | WNS >= 0 | not repaired yet (-8.6 ps tile, -6.8 ps top at SS before the tree) | runs 7 and 8 |
| Throughput | >= 72 Mpixel/s | 86.5 Mpixel/s (208 cycles a batch) | bench `workload`, sign-off bench group, commit cb39008 |
| Latency | constant, <= B + 8 | 212 = B + 4 in every run, spread 0 | bench, all ten runs |
| Clock skew across the hierarchy | <= 100 ps | not measured (no clock tree) | |
| Insertion delay | <= 595 ps | not measured (no clock tree) | |
| Outline | about 2.2:1 | 584.50 x 266.22 um (2.20:1) | run 8 |
| Tile utilisation at start | 58% | 58.0% after scan, 60.6% placed | run 7 |
| Channels between tiles | <= 10 um | 8.0 to 8.4 um (columns), 9.72 um (rows) | run 8, floorplan check |
| Static IR drop | 1.0% tile, 2.0% top | not measured | |
| SLVT share | <= 32% per level | tile 11.4%, top 0.1% (own cells) | `make check-vt-share`, runs 7 and 8 |
| Sign-off | SIGNOFF PASS | lock, design, bench and coverage pass on the RTL; layout groups not run | `make test` |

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
| `runs/` | run table, run records and pictures |
| `tests/` | inputs of the project's own checks |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, the tools named in `tools/README.rst`, and the
installed `signoff` command, which is the project's sign-off. Make `build/` a
link to a folder with room for the databases, or let make create it.

    make test          # what CI runs: sign-off groups on the RTL, flow through stitching, checks
    make place         # both levels through detailed placement
    make checks        # the project's own checks on the placed levels
    make signoff       # every level to GDS and the whole sign-off (not complete yet)

The test command is `make test`, which `.ci/run` calls.
