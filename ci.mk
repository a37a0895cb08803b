# ===========================================================================
# ci.mk                  continuous integration targets
# ===========================================================================

CI_DIR   = build/ci
CI_CORES ?= 4

# The sources, testbench and flow files of releases 1.0 and 1.1 are frozen,
# so CI runs only their lock, design and bench checks, as a regression.
# Their coverage and mutant results change only with those files, and
# make signoff-1.0 and signoff-1.1 judge them again; releases 1.2 and 1.3
# keep release 1.1's sources, design description and bench. Release 2.0's
# groups run whole (lock, design, bench, coverage, mutants). On commit
# 59ad800, with two releases' groups whole, CI took 2,000 s, of which the
# two tops' mutants took 1,310 and 1,407 s side by side on 6 and 5 cores.
#
# Lane one takes release 2.0's top groups on 9 cores and then the earlier
# tops' benches. Lane two takes the flow targets on 6 threads, release
# 2.0's tile groups and the earlier tiles' benches.
CI_GROUPS_RELEASE = lock,design,bench
CI_GROUPS_WHOLE   = lock,design,bench,coverage,mutants
CI_TOP_CORES     ?= 9
CI_LANE_CORES    ?= 6
CI_FLOW_THREADS  ?= 6
ci-function-mpic_top ci-function-mpic_top_eco ci-function-mpic_top_2_0:    CI_CORES = $(CI_TOP_CORES)
ci-function-mpic_tile ci-function-mpic_tile_eco ci-function-mpic_tile_2_0: CI_CORES = $(CI_LANE_CORES)
ci-early-tile ci-early-top: CI_CORES = $(CI_LANE_CORES)
ci-function-mpic_top ci-function-mpic_tile ci-function-mpic_top_eco ci-function-mpic_tile_eco: CI_GROUPS = $(CI_GROUPS_RELEASE)
ci-function-mpic_top_2_0 ci-function-mpic_tile_2_0: CI_GROUPS = $(CI_GROUPS_WHOLE)

# ---------------------------------------------------------------------------
# Sign-off groups on the sources
# ---------------------------------------------------------------------------
# Each level gets its own output folder, since a run empties its folder.
# The ECO's levels and release 2.0's read their patched copies of the sources.
ci-function-mpic_tile_eco ci-function-mpic_top_eco: eco-src
ci-function-mpic_tile_2_0 ci-function-mpic_top_2_0: r20-src

ci-function-%: FORCE
	@mkdir -p $(CI_DIR)
	signoff run signoff/$*.toml --only $(CI_GROUPS) -j $(CI_CORES) --out $(CI_DIR)/$* \
	  > $(CI_DIR)/$*.function.log 2>&1 || { tail -40 $(CI_DIR)/$*.function.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures)" $(CI_DIR)/$*.function.log

# ---------------------------------------------------------------------------
# Release 2.0's flow and its constraints before routing
# ---------------------------------------------------------------------------
# The tile through global placement and stitching, proved equal to its RTL,
# with its floorplan check. The early sign-off reads the stitched tile's DEF
# and the top's synthesized netlist, which needs the routed tile's views.
ci-flow: tile-2-0-equivalence check-floorplan-tile-2-0

ci-early-tile: | $(R20_TILE)/scan_stitch/mpic_tile.odb
	@mkdir -p $(CI_DIR)
	signoff run signoff/mpic_tile_2_0.toml --early $(R20_TILE)/scan_stitch/mpic_tile.def -j $(CI_CORES) \
	  --out $(CI_DIR)/mpic_tile_2_0.early > $(CI_DIR)/mpic_tile_2_0.early.log 2>&1 || { tail -40 $(CI_DIR)/mpic_tile_2_0.early.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" $(CI_DIR)/mpic_tile_2_0.early.log

ci-early-top: | $(R20_TOP)/synth/mpic_top.v
	@mkdir -p $(CI_DIR)
	signoff run signoff/mpic_top_2_0.toml --early $(R20_TOP)/synth/mpic_top.v -j $(CI_CORES) \
	  --out $(CI_DIR)/mpic_top_2_0.early > $(CI_DIR)/mpic_top_2_0.early.log 2>&1 || { tail -40 $(CI_DIR)/mpic_top_2_0.early.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" $(CI_DIR)/mpic_top_2_0.early.log

# ---------------------------------------------------------------------------
# Everything CI runs
# ---------------------------------------------------------------------------
# The tops' groups run one after the other, and the tiles' beside them
ci-function-tops: FORCE
	@status=0; \
	$(MAKE) --no-print-directory ci-function-mpic_top_2_0 || status=1; \
	$(MAKE) --no-print-directory ci-function-mpic_top_eco || status=1; \
	$(MAKE) --no-print-directory ci-function-mpic_top || status=1; \
	exit $$status

ci-function-tiles: FORCE
	@status=0; \
	$(MAKE) --no-print-directory ci-function-mpic_tile_2_0 || status=1; \
	$(MAKE) --no-print-directory ci-function-mpic_tile_eco || status=1; \
	$(MAKE) --no-print-directory ci-function-mpic_tile || status=1; \
	exit $$status

ci-function: eco-src r20-src
	$(MAKE) --no-print-directory -k -j 2 ci-function-tops ci-function-tiles

CI_FLOW_TARGETS = ci-flow test-check-floorplan-2-0 ci-early-tile ci-early-top \
                  check-four-state test-check-four-state \
                  r20-bench-four-state test-r20-bench-four-state test-r20-loads-table

# The patched sources of both releases are made first, once. The tops' groups then run in
# the background while the flow targets and after them the tiles' groups
# run one after another, and every target counts even after a failure.
.PHONY: test ci-flow ci-function ci-function-tops ci-function-tiles ci-early-tile ci-early-top
test:
	@mkdir -p $(CI_DIR); \
	passed=0; failed=0; \
	echo "=== eco-src r20-src"; \
	if $(MAKE) --no-print-directory eco-src r20-src; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "FAILED: eco-src r20-src"; fi; \
	( $(MAKE) --no-print-directory ci-function-tops > $(CI_DIR)/ci-function-tops.log 2>&1 ) & tops=$$!; \
	for target in $(CI_FLOW_TARGETS) ci-function-mpic_tile_2_0 ci-function-mpic_tile_eco ci-function-mpic_tile; do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory THREADS=$(CI_FLOW_THREADS) $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$target"; fi; \
	done; \
	echo "=== ci-function-tops"; \
	if wait $$tops; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: ci-function-tops"; fi; \
	cat $(CI_DIR)/ci-function-tops.log; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
