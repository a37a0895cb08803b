..
   ===========================================================================
   design_review.rst      findings against the plan and their cover
   ===========================================================================

###########################
MPIC Design Review Findings
###########################

1 Plan review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The table gives the case, its severity, the fix that the plan took, and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The output register is frozen with ``res_valid`` high during a stall, so
       the downstream filter takes the same beat at every stalled edge.
     - high
     - ``res_valid`` is loaded at every edge and cleared at stalled edges,
       while ``res_data`` and the collector pointer hold.
     - Bench runs ``stall_sweep`` (stalls of 1, 2 and 9 edges at every
       return position, and one of 300) and ``stall_random``, counting beats.
   * - R2
     - A frozen ``pix_ready`` stays high through a stall and beats offered at
       stalled edges are lost.
     - high
     - Pin registers, skids and ready registers run through stalls. Only the
       move from the skid inward is frozen.
     - Bench run ``stall_random``, with both inputs always valid and every
       result compared with the model.
   * - R3
     - The next batch's first beat overwrites tile 0's shadow register one edge
       before the current batch copies it.
     - medium
     - The first beat of a batch is accepted only after the copy. D and p are
       derived in the interface document.
     - Bench runs ``workload`` (back to back at full rate) and ``batch_gaps``
       (gaps of 0 to 400 cycles before each sixteenth beat).
   * - R4
     - The first batch after a core reset starts before its configuration has
       crossed from the APB domain.
     - medium
     - ``pix_ready`` and ``prior_ready`` stay low after a core reset until the
       first copy is active.
     - Bench runs ``core_reset`` and ``apb_reset``, offering beats and an
       access in the first cycle after each reset ends.
   * - R5
     - An upstream that serves both ports from one queue fills the prior buffer
       and deadlocks.
     - medium
     - Neither valid waits for the other ready. M, F and the largest lead are
       stated.
     - Bench runs ``prior_lead`` and ``prior_lag``.
   * - R6
     - The configuration handshake lands in mid-batch or moves the latency.
     - high
     - Applied shadow set, pending copy in the core, one-edge switch at the
       compute start and at the next batch's first beat.
     - Bench run ``calibration``, each batch checked against exactly one
       configuration.
   * - R7
     - A synchronous reset cannot reach registers behind closed gates, and a
       port accepts a beat as reset asserts.
     - high
     - Asynchronous assertion and synchronous release, reset opens every gate
       and holds ``stall_q`` low, ready and valid low from assertion.
     - Bench runs ``core_reset`` and ``apb_reset`` with ``res_ready`` low, and
       the crossing check of sign-off.
   * - R8
     - A core reset in mid-frame shifts the column count and pairs pixels with
       the wrong priors.
     - medium
     - A core reset discards the stream position and upstream restarts at a
       frame start.
     - Bench run ``core_reset``, which restarts both streams at a frame start
       and checks the rows after.
   * - R9
     - Stall and load enable paths end on gate enables whose clock is early, so
       a 30% tile share is too short.
     - high
     - Gates drive at most 64 registers. The stall has 42% at each level and
       the load enable 45% and 32%.
     - Placed and routed tile timing with its port budgets, and the flat timing
       run of both levels (``runs/review_findings.rst``, section 1).
   * - R10
     - About 1,160 west-to-east wires meet 640 tracks in a 10 um row channel.
     - medium
     - Long buses over the tile rows on M6 in bands, and an AND-OR collection
       chain of 64 wires a row.
     - Global route of the top with no overflow, and its congestion map
       (``runs/review_findings.rst``, section 2).
   * - R11
     - A tile sized before scan insertion grows from 58% to about 62.5%.
     - medium
     - The tile is sized from the scan-inserted netlist.
     - Utilisation report of the floorplan script, held by the CI floorplan
       check (``runs/review_findings.rst``, section 3).
   * - R12
     - RVT clock buffers and gates give about 654 ps of insertion against
       595 ps.
     - medium
     - LVT clock cells at both levels, 280 ps at the top and 280 ps in the
       tile.
     - Flat clock report of insertion and skew at SS
       (``runs/review_findings.rst``, section 4).

2 Second review
===============

A second reading of the plan and the requirements found the cases below.
Nothing was run for them at the time. The design was built with the fixes
below, and each case is covered by a directed bench run, which passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With idle tiles, beat 15 is accepted as ``stall_q`` rises and beat 16 at
       the next, stalled, edge. Both wait in the skid, and beat 16 needs two
       advancing edges to reach the loader, so the latency grows by one.
     - high
     - The sixteenth beat is accepted only when the pin register and skid are
       empty, so its path to the tiles has a fixed number of advancing edges.
     - Bench run ``batch_gaps``, which fails unless a sixteenth beat transfers
       at a stalled edge with the tiles idle.
   * - S2
     - A configuration that becomes pending between a batch's first and
       sixteenth beats is taken by the sequencer at the compute start, while
       the batch was loaded under the old set.
     - medium
     - Pending moves into the loader's copy at a batch's first beat, and the
       sequencer takes its operands from the loader's copy at that batch's
       compute start.
     - Bench run ``calibration`` (an apply between a batch's first and
       sixteenth beats).
   * - S3
     - A late prior stream lets the sixteenth beat be accepted before the
       samples that its interpolation needs, so the batch leaves late or with
       stale priors.
     - high
     - A batch's first beat is accepted only when every prior sample that the
       batch needs, look-ahead included, is in the prior buffer.
     - Bench run ``prior_lag`` (pixels offered 400 cycles before the first
       prior).
   * - S4
     - A second apply while a transfer is open (for example with the core in
       reset) has no defined outcome, so the core can run on a set that
       software has replaced.
     - medium
     - An apply during an open transfer is remembered and starts a new
       transfer when the first closes. A status bit shows busy, and the ready
       outputs stay low after a core reset until both transfers finish.
     - Bench run ``calibration`` (two applies with the core held in reset,
       status read between them).

3 Release 1.1 review
====================

The change of release 1.1 was read against the requirements, the
specification, the RTL and the built databases of release 1.0. It found the
case below, and the plan of the ECO took the fix that the table gives. The
runs that cover it have not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - No free site for the ECO's cells, so the frozen placement check fails.
       Release 1.0 fills every free site of the tile. Removing fillers, or
       the old reset gates in front of the result register, counts as
       removing cells of the start database, so a ``[frozen]`` table that
       keeps ``placement`` fails the tile and holds the top's ``levels``
       check open.
     - medium
     - Fillers near the result register are removed to make room, and the
       selects are placed ahead of the old reset gating, so no logic cell is
       removed. The frozen check counts logic cells only, so the removed
       fillers are no change to it and the table lists no exception (a list
       of them fails as matching nothing). The size goals count logic cells
       without fillers, and the removed fillers are counted in the run
       record.
     - Sign-off of the ECO tile with its ``[frozen]`` table, and its recorded
       ``cells_added`` and ``cells_removed`` against the goals. The
       recording run gave SIGNOFF PASS with ``frozen`` 5 of 5 and the goals
       4 of 4 (120 cells added, none removed or moved, 1,897 fillers
       removed by the stage), release 1.1 record, section 5. The release
       runs gave the same (section 7).

4 Release 1.2 review
====================

The plan of release 1.2 was read against the requirements, release 1.1's
records and configurations, and the kit's Liberty and LEF data. It found
the two cases below, and the plan took the fixes that the table gives.
The review also found that tie cells and fillers do have threshold
flavours in the kit; they keep their cells by the plan's rule.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A swap rule that judges setup only lets swapped drivers break the
       transition limit. At SS a higher-threshold cell drives a slower
       edge: BUFx2 at 46 fF with a 40 ps input edge gives 234 ps in SLVT,
       270 ps in LVT and 331 ps in RVT, against a max transition of 320 ps.
       The top's long M6 and M7 nets lie near that limit and keep slack,
       so their drivers are among the first candidates, the electrical
       check fails, and with no cell to be added only undoing swaps is
       left.
     - high
     - A swap is kept only if every pin on the cell's output net keeps its
       transition within 90% of the limit at SS in both modes (or no worse
       than release 1.1 where it had less margin), and no net's
       capacitance or limit moves the wrong way. A swapped flop keeps its
       hold slack at FF at no less than the lesser of its release 1.1
       value and 5 ps. The recovery stage also holds the pins of the nets
       that the cell's loads drive to the same bound, checks every pin of
       the level against it once all swaps are made, and times with the
       sign-off's own parasitics of release 1.1. The tile's output drivers
       keep their cells, since the top loads the result wires with up to
       four times the tile budget's 4 fF: a swapped result driver gave a
       336 ps edge at the top in a trial layout of the stage.
     - The recovery stage's rejections by reason and its final checks
       (release 1.2 record, section 4: no swap rejected or taken back for
       transition, capacitance or the flop hold rule; worst edge on a
       swapped cell's output net 57.1% of the limit in the tile and 89.6%
       at the top), ``make test-recover-transition`` (31 swaps rejected
       with the bound at 50%), and the levels' sign-off: ``electrical``
       13 of 13 and ``slack`` 30 of 30 (tile) and 42 of 42 (top) in the
       recording runs (section 5), and the flat run clean in both modes
       at SS and FF (section 6).
   * - L2
     - A leakage goal at TT does not show the cut at the standby corner.
       One threshold step is about ten times at TT and about six times at
       SS, 100 C, so moving enough SLVT cells to meet a 40% cut at TT
       leaves SS about 29% lower, and the level passes its goal while the
       standby figure misses the aim. A leakage measure of the project's
       own would also repeat the sign-off's power check.
     - high
     - Release 1.2's sign-off configurations measure power at SS, 100 C, and
       the goal is 60% of release 1.1's leakage there. Release 1.1's SS
       figures come from power-only runs of configurations that include
       its own and set only the power corner. Candidates are ranked by
       leakage saved at SS per picosecond of slack used.
     - The leakage goal at SS in each level's configuration and the
       record's figures by class (release 1.2 record, sections 2 and 6).
       The top meets it (0.0895 mW against at most 0.2209). The tile does
       not (0.2489 mW against at most 0.2011, 25.7% below release 1.1):
       the swap rule is bound by the tile's slack, and the goal stands in
       ``signoff/pending`` as a listed miss.

5 Release 1.3 review
====================

The plan of release 1.3 was read against the requirements, the release
1.1 and 1.2 records, the tile's constraints, flow settings and recovery
stage, and the sign-off command's help. It found the four cases below,
all between the tile and the top, and the plan took the fixes that the
table gives. The results of the runs that cover them are in the release
1.3 record, and summed up in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L3
     - The tile's constraints load every output with 4 fF and set no
       transition limit on outputs, but the result wires at the top carry
       up to about four times that. Leakage-priced synthesis, the layout
       repairs and the power recovery would all choose the output drivers
       against 4 fF, so small or higher-threshold drivers result; in
       release 1.2 one result driver moved up a step gave a 336 ps edge at
       the top against the 320 ps limit, and the top can neither add a
       cell nor change the tile's driver.
     - high
     - Release 1.3's tile constraints load each output with the largest
       extracted load of its net over the sixteen instances in release
       1.2's top, by the flow's and the sign-off's extraction, and limit
       the outputs' edge to 288 ps (90% of 320 ps). The output drivers are
       release 1.1's cells, which give at most 241 ps there, and no repair,
       power recovery or swap changes them.
     - The top's electrical check and the flat run on release 1.3, and the
       release record's table of each output's worst edge at the top in
       releases 1.2 and 1.3 (release 1.3 record, section 6: worst 254.5 ps
       and 254.1 ps, ``runs/release_1_3_output_edges.txt``). The top's
       ``electrical`` passed 13 of 13 in its recording run, and the flat
       run was clean in both modes at SS and FF.
   * - L4
     - The tile's constraints count port delays from the tile's own
       register clock, while its Liberty arcs count from the clock pin and
       include about 190 ps of clock tree. A 10 ps latency window moves
       every port arc by up to 10 ps, unseen by any tile step, against a
       2 ps interface rule, and the tile's hold repair keeps only 4 ps over
       its minimum where release 1.1's port paths had more. An input's
       hold requirement at FF could rise by many picoseconds against the
       top's worst hold of +6.6 ps.
     - high
     - The clock arrival at the port registers and at the stall and
       load-enable gates is held to release 1.1's: the registers and clock
       gates start at release 1.1's places and the tile takes release
       1.1's clock tree again, buffer for buffer. The flow's constraints
       carry port delays derived from release 1.1's arcs at SS (setup) and
       FF (hold), so that every step sees them, and a port's hold is
       mended inside the tile, with LVT hold cells to no margin beyond
       release 1.1's arc.
     - ``make tile-1-3-checks``: the tile's Liberty arcs at SS and FF
       against release 1.1's (at most 2 ps worse), its clock latency (10
       ps) and skew (+5 ps) and the arrival at each port register and
       port clock gate (2 ps), its LEF abstract; each check seen to fail
       on a bad input (``make test-tile-1-3-checks``). The top's sign-off
       and the flat run. Results (release 1.3 record, section 5.3): the
       abstract and the clock at FF pass; latency and skew pass at SS, but
       4 of 417 port registers arrive up to 2.04 ps early there; the arc
       check fails, 15 port groups at SS and 10 at FF being more than 2 ps
       worse at some table point (up to 17.5 ps, most at the tables' far
       corners). The top's setup against the new arcs needed three top
       buffers stepped back down a threshold (section 6); its ``slack``
       then passed 42 of 42, and the flat run was clean (setup +9.4 ps,
       hold +6.7 ps).
   * - L5
     - A frozen table started from a netlist cannot measure the moved-cell
       and rerouted-net goals: the frozen check then covers only ports,
       netlist, clock tree and logic, ``cells_moved`` and
       ``nets_rerouted`` have no figure, and the goals check fails.
     - high
     - The top's table starts from release 1.1's final top DEF, as release
       1.2's does; release 1.2's 3,526 resized top cells keep it from
       equalling the final layout, so every item and layer is measured.
       The resize goal is 3,526 plus the count listed in the record.
     - The top's ``frozen`` and ``goals`` items in its sign-off. In the
       top's recording run (release 1.3 record, section 7) ``frozen``
       passed 26 of 26 and ``goals`` 10 of 10: nothing added, removed or
       moved, no net rerouted, 3,526 cells resized against at most
       3,529.
   * - L6
     - A 15 ps floor at every endpoint is more than release 1.1 met: its
       tile closed at +10.9 ps with 65 to 66 endpoints under 15 ps, and
       its worst lane path reads +6.8 ps in the flat run. Such a floor
       would fail the plan's own gate at placement or buy the slack with
       SLVT on the lane paths.
     - medium
     - The floor is release 1.2's rule: at least 15 ps at each endpoint,
       or no less than release 1.1's slack at the same endpoint where that
       was lower, matched by register name. The flow's constraints carry
       it as each register's setup uncertainty, so that every repair aims
       at it.
     - The release record's list of every endpoint under 15 ps with its
       release 1.1 and release 1.3 slack (``runs/release_1_3_floor.tsv``,
       release 1.3 record, section 5.4): 335 endpoints, 123 under their
       floor, 94 of them port paths and 29 the solver's, up to 3.7 ps
       under it, besides the port delays' reference register.

6 Release 2.0 review
====================

The plan of release 2.0, the six-lane derivative, was read against the
requirements, the release 1.0 to 1.3 settings and records and the
verification document. It found the three cases D1 to D3 below. Its
closure plan was read against the first pass's record and found D4 to
D8. The last column
says which run covers each finding and what it gave; a run not yet made
is named as such.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The tile's settings fix the core at 1,047 sites by 442 rows (6,747
       um2) since release 1.0's RTL freeze, and release 1.3's settings
       carry it. A six-lane tile synthesised at release 1.3's leakage
       price has about 4,265 um2 after the scan swap, about 63% of that
       core: the floorplan check (58% within one point) fails, the tile
       ends near the 70% bound after routing, and the outline never
       grows. Removing the setting from the shared settings would change
       release 1.0's DEF and break its recorded sums.
     - high
     - Release 2.0 has its own tile settings without the fixed core, and
       fixes its own sites and rows at its floorplan freeze; the settings
       of releases 1.0 to 1.3 stay. The estimate is a tile of about 61 by
       127 um and a die of about 604 by 277 um (about 167,000 um2).
     - The floorplan check on the derivative's tile (58% at the scan
       swap) and the derivation table in the release 2.0 record; the sum
       check of releases 1.0 to 1.3. ``make check-floorplan-2-0`` passed
       with 58.0% after the scan swap in a core of 1,087 sites by 462
       rows (a tile of 60.858 by 126.900 um, a die of 601.776 by 277.020
       um, 166,704.0 um2), and the sum check compared 28 files equal.
   * - D2
     - The recorded sums hold the 21 netlists, DEFs and SPEFs of releases
       1.0 to 1.2 only, so a check that releases 1.0 to 1.3 rebuild
       compares nothing of release 1.3, and a change for release 2.0 that
       moved release 1.3's tile would pass unseen.
     - medium
     - Release 1.3's tile netlist after synthesis and its routed tile's
       and top's netlists, DEFs and SPEFs are recorded from a clean build
       of release 1.3's commit before any file of release 2.0 lands.
     - ``make check-release-sums``, which prints the count it compared:
       28 files of releases 1.0 to 1.3, equal on the main build; ``make
       test-check-release-sums`` refuses a copy with one byte changed
       (1 of 28 differ).
   * - D3
     - The verdicts on the five-lane mutant survivors rest on the four
       diagonals of the normal equations being held in slot registers. At
       six lanes three of them end in the lanes' accumulators at the last
       MAC step and reach solve step 1 with no edge to spare, so a mutant
       that writes the scale register one step early may change an
       output, and the locked bench has no run for it.
     - medium
     - The derivative's mutant check gets its own verdicts; a survivor
       that can change an output gets a run that kills it, and the bench
       files changed for it are listed against the lock with that reason.
     - The mutant check of both release 2.0 levels and the verdict table
       in the verification document (section 9.1). The tile's check
       passed with survivors 6 and 95, both unobservable as at five
       lanes. The scale register written at solve step 0, not drawn,
       changes results at six lanes and is caught by ``workload``, so no
       bench file was changed. The top's check passed with survivors 6,
       12, 30 and 102, all unobservable as at five lanes (section 9.2),
       and catches the scale register change in tile 3 with
       ``nearer_return``.
   * - D4
     - Closure takes the tile's output loads from the first-pass top and
       then changes that top, and the tile's tree is rebuilt with no limit
       on its latency, to which the top balances again. Nothing checks
       the final loads or latency against what the other level assumed.
     - high
     - The top's grid and tree change first; the loads are taken from
       that top, the tile rebuilt and the top rebuilt on its views. The
       tile's mean latency stays within 10 ps and each port arc within
       5 ps of the first pass, each final load at the top at most the
       tile's constraint load, and the loop repeats until both hold.
     - The table of loads, latency and arcs in the release 2.0 closure
       record, section 5, and ``make r20-loads-table``. The latency held
       (206.6 ps against 213.4 ps at SS, a buffer at the tree's root). The
       loads moved by up to 14 fF from one routed top to the next, so the
       top's repairs now hold each tile output to its constraint load:
       67 of 68 outputs are within
       their loads on the final top, and ``scan_out[0]`` is 1.18 fF
       above its 4.88 fF (listed as open). The port arcs did not hold: the tile is synthesised again
       for its new loads, and 21 of 24 port groups moved by more than
       5 ps at SS (up to 48 ps). The top was rebuilt on the final views,
       whose arcs its sign-off and the flat run use (listed as open).
       On the final build (e8f9562, closure record, section 12) every
       tile output is within its constraint load (least headroom
       1.72 fF), the mean latency is 215.2 ps against 213.4 ps at SS,
       and the arcs compared with the first pass's rebuilt views moved
       by more than 5 ps in 24 of 24 groups at SS (up to 44.4 ps,
       ``load_en`` setup) and 21 of 24 at FF (up to 20.5 ps). The arcs
       stay open against this finding.
   * - D5
     - The swap stage already ran in full on the first pass; running the
       same rules on the same tile gives the same leakage, and closure's
       later steps can only add to it.
     - high
     - The record names the lever and its estimated gain before each
       run; recovery runs last, after the loads and shares are final.
     - The tile's ``goals`` item in its recording run, and the closure
       record, section 6, with each change's estimate, its leakage and the
       refused candidates by reason. The routed repair's 10 ps margin
       changed no cell; the stage in rounds kept 3,741 swaps against 2,780;
       synthesis without SLVT grew the tile past its floorplan; RVT flops
       saved 24 uW on the flops and the repairs took it back in SLVT logic.
       On the build of a8d77f0 the goal stayed open at 0.2075 mW. On the
       final build (e5277a7, section 11 of the closure record) it is met:
       0.1992 mW at SS with synthesis at a SLVT price of 0.95, SLVT
       repair only on the routed tile, and the chain ends alone in SLVT;
       the tile's run is SIGNOFF PASS and its row left
       ``signoff/pending``.
   * - D6
     - The tile's shares were set by hold at FF and in shift mode too, and
       the budget and constraint files are included by releases 1.0 to
       1.3: a share moved on setup at SS alone can leave hold padding
       outside it, and an edit of the shared files breaks the earlier
       releases' sums and sign-off.
     - medium
     - The port table gives setup at SS and hold at FF in both modes;
       re-derived shares go into files of release 2.0 alone.
     - The port table in the closure record, section 7 (``make
       r20-port-table``). No group comes within 10 ps of
       failing (the least is ``load_data`` setup at the top, +15.3 ps at
       SS; the least hold +39.7 ps flat at FF), so no share was derived
       again and the files of releases 1.0 to 1.3 are unchanged. On the
       build of e5277a7 the ``result`` group came within 10 ps at the top
       (+7.1 ps setup at SS). On the final build (e8f9562, closure
       record, section 12) no group is within 10 ps: the least is
       ``load_data`` at +15.1 ps at the top and ``result`` at +15.1 ps
       flat, setup at SS, and the least hold is +46.1 ps at the top at
       FF. No share was derived again.
   * - D7
     - Halving the M6 pitch puts straps over the tile rows' pins again,
       and a congestion map shows neither pin-access shorts nor delay
       added to the buses in the M6 bands.
     - medium
     - Wider M8 and M9 straps and more cuts first; an added M6 or M7
       strap keeps clear of a band around both rows' pins and is accepted
       only after a clean detailed route and the port table.
     - The top's ``routing`` and ``ir`` items and the port table. M8 and
       M9 went to 2.0 um, the grid generator's largest width there; the
       V5 arrays can take no more cuts on the tiles' 0.12 um straps. One
       M6 pair lies on each tile row's centre line, 63 um from both rows'
       pins. The top's ``routing`` item passed on
       the final top, and the drop fell from 2.23% and 1.97% to 1.29% on
       VDD and 1.20% on VSS (closure record, section 4).
   * - D8
     - If the loader's active configuration loads from a registered
       accept, the prior credit's reservation reads the new row width one
       batch early, and the bench has no run that changes the width
       during traffic.
     - medium
     - Taken only if the tree cannot give the time, with the reservation
       on the same copy and a run that changes the width at a batch
       boundary during traffic.
     - Not taken: the tree gave the time, so the RTL, the bench and the
       lock are unchanged. The gates whose enable an input port reaches
       are listed in the closure record, section 3: the gate of the loader's active
       configuration, group 0, is split by cluster in the top's clock
       script, and its clock pin is reached 51 ps before its registers
       instead of 183 ps. Every listed gate meets setup at SS (the least
       +18.6 ps) and hold at FF (the least +49.2 ps).
