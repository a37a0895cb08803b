# ===========================================================================
# ci.mk                  continuous integration targets
# ===========================================================================

CI_DIR   = build/ci
CI_CORES ?= 4

# The top's mutants take most of CI, so its function group gets the largest
# share of the machine's 15 cores, and the flow runs beside it
CI_TOP_CORES    ?= 8
CI_TILE_CORES   ?= 3
CI_FLOW_THREADS ?= 4
ci-function-mpic_top:  CI_CORES = $(CI_TOP_CORES)
ci-function-mpic_tile: CI_CORES = $(CI_TILE_CORES)

# ---------------------------------------------------------------------------
# Sign-off groups on the sources
# ---------------------------------------------------------------------------
# Each level gets its own output folder, since a run empties its folder.
ci-function-%: FORCE
	@mkdir -p $(CI_DIR)
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/$* \
	  > $(CI_DIR)/$*.function.log 2>&1 || { tail -40 $(CI_DIR)/$*.function.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures)" $(CI_DIR)/$*.function.log

# ---------------------------------------------------------------------------
# Constraints before routing
# ---------------------------------------------------------------------------
ci-early-tile: build/mpic_tile/scan_stitch/mpic_tile.odb
	@mkdir -p $(CI_DIR)
	signoff run signoff/mpic_tile.toml --early build/mpic_tile/scan_stitch/mpic_tile.def -j $(CI_CORES) \
	  --out $(CI_DIR)/mpic_tile.early > $(CI_DIR)/mpic_tile.early.log 2>&1 || { tail -40 $(CI_DIR)/mpic_tile.early.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" $(CI_DIR)/mpic_tile.early.log

ci-early-top: build/mpic_top/synth/mpic_top.v
	@mkdir -p $(CI_DIR)
	signoff run signoff/mpic_top.toml --early build/mpic_top/synth/mpic_top.v -j $(CI_CORES) \
	  --out $(CI_DIR)/mpic_top.early > $(CI_DIR)/mpic_top.early.log 2>&1 || { tail -40 $(CI_DIR)/mpic_top.early.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN|SIGNOFF)" $(CI_DIR)/mpic_top.early.log

# ---------------------------------------------------------------------------
# Everything CI runs
# ---------------------------------------------------------------------------
# The two levels share one bench, so their function groups run side by side.
ci-function: FORCE
	$(MAKE) --no-print-directory -j 2 ci-function-mpic_top ci-function-mpic_tile

CI_FLOW_TARGETS = ci-flow test-check-floorplan ci-early-tile ci-early-top \
                  check-four-state test-check-four-state

# The function groups run in the background while the flow targets run one
# after another, and every target counts even after a failure
.PHONY: test ci-function ci-early-tile ci-early-top
test:
	@mkdir -p $(CI_DIR); \
	( $(MAKE) --no-print-directory ci-function > $(CI_DIR)/ci-function.log 2>&1 ) & function=$$!; \
	passed=0; failed=0; \
	for target in $(CI_FLOW_TARGETS); do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory THREADS=$(CI_FLOW_THREADS) $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$target"; fi; \
	done; \
	echo "=== ci-function"; \
	if wait $$function; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: ci-function"; fi; \
	cat $(CI_DIR)/ci-function.log; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
