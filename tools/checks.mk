# ===========================================================================
# checks.mk              project checks beside sign-off
# ===========================================================================

CHECK_STAGE   ?= detail_place
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECKS_DIR    ?= build/checks

# ---------------------------------------------------------------------------
# Levels under check
# ---------------------------------------------------------------------------
# Release 1.0 unless other folders are named. The top's design JSON gives
# the RTL of the four-state run.
TILE_BUILD  ?= build/mpic_tile
TOP_BUILD   ?= build/mpic_top
TOP_DESIGN  ?= mpic_top
TILE_CHAINS ?= $(TILE_BUILD)/scan_stitch/chains.rpt
TOP_CHAINS  ?= $(TOP_BUILD)/scan_stitch/chains.rpt

LEVEL_DIRS = TILE_BUILD=$(TILE_BUILD) TOP_BUILD=$(TOP_BUILD)

CHECK_PNR = timeout $(CHECK_TIMEOUT) laypnr -threads $(CHECK_THREADS) -no_splash -exit
CHECK_SIM = timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS) --seed 1

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------
# $(call check_run,LOG,COMMAND): the log keeps everything, the terminal gets
# the last PASS or FAIL line. A run without one, or one that ends with a
# non-zero status, fails.
define check_run
mkdir -p $(dir $(1)); \
( $(2) ) > $(1) 2>&1; status=$$?; \
verdict=$$(grep -E '^(PASS|FAIL)' $(1) | tail -1); \
if [ -z "$$verdict" ]; then verdict="FAIL: no verdict in $(1), exit status $$status"; status=1; fi; \
case "$$verdict" in FAIL*) [ $$status -ne 0 ] || status=1;; *) [ $$status -eq 0 ] || verdict="FAIL: exit status $$status after '$$verdict'";; esac; \
echo "$$verdict"; exit $$status
endef

# $(call check_refuses,LOG,COMMAND,PATTERN): a bad input must end in a FAIL
# line that matches the pattern.
define check_refuses
mkdir -p $(dir $(1)); \
if ( $(2) ) > $(1) 2>&1; then echo "FAIL: passed a bad input, see $(1)"; exit 1; fi; \
verdict=$$(grep -E '^FAIL' $(1) | tail -1); \
if ! echo "$$verdict" | grep -qE '$(3)'; then echo "FAIL: no refusal matching '$(3)' in $(1)"; exit 1; fi; \
echo "PASS: refused as it should ($$verdict)"
endef

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------
vt_share = DESIGN=$(1) CHECK_STAGE=$(CHECK_STAGE) $(LEVEL_DIRS) $(CHECK_PNR) scripts/check_vt_share.tcl

.PHONY: check-vt-share check-vt-share-tile check-vt-share-top test-check-vt-share
check-vt-share-tile:
	@$(call check_run,$(CHECKS_DIR)/vt_share/mpic_tile.log,$(call vt_share,mpic_tile))

check-vt-share-top:
	@$(call check_run,$(CHECKS_DIR)/vt_share/mpic_top.log,$(call vt_share,mpic_top))

check-vt-share: check-vt-share-tile check-vt-share-top

test-check-vt-share:
	@$(call check_refuses,$(CHECKS_DIR)/vt_share/bad.log,CHECK_EDIT=tests/cases/vt_share/tile_half_slvt.tcl $(call vt_share,mpic_tile),SLVT share .* above 32%)

# ---------------------------------------------------------------------------
# Tile utilisation
# ---------------------------------------------------------------------------
utilisation = DESIGN=mpic_tile CHECK_STAGE=$(CHECK_STAGE) $(LEVEL_DIRS) $(CHECK_PNR) scripts/check_utilisation.tcl

.PHONY: check-utilisation test-check-utilisation
check-utilisation:
	@$(call check_run,$(CHECKS_DIR)/utilisation/mpic_tile.log,$(utilisation))

test-check-utilisation:
	@$(call check_refuses,$(CHECKS_DIR)/utilisation/bad.log,CHECK_EDIT=tests/cases/utilisation/tile_half_the_cells.tcl $(utilisation),outside 55 to 70%)

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------
FOUR_STATE_FILES = $(CHECKS_DIR)/four_state/files.f
four_state_files = mkdir -p $(dir $(FOUR_STATE_FILES)) && \
                   printf '%s\n' $(call rtl_files,$(TOP_DESIGN)) tb/cells/ICGx1_ASAP7_75t_L.sv tests/four_state/four_state_tb.sv \
                     > $(FOUR_STATE_FILES)

.PHONY: check-four-state test-check-four-state
check-four-state:
	@$(four_state_files)
	@$(call check_run,$(CHECKS_DIR)/four_state/run.log,$(CHECK_SIM) -f $(FOUR_STATE_FILES) --top four_state_tb)

test-check-four-state:
	@$(four_state_files)
	@$(call check_refuses,$(CHECKS_DIR)/four_state/bad.log,$(CHECK_SIM) -f $(FOUR_STATE_FILES) tests/cases/four_state/undriven_res_ready.sv --top four_state_tb --top undriven_res_ready,unknown or wrong control outputs)

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------
# $(call scan_shift,LEVEL,DIR): bench inputs from the stitched netlist, then
# the gate-level run without timing
scan_shift = $(LEVEL_DIRS) TILE_CHAINS=$(TILE_CHAINS) TOP_CHAINS=$(TOP_CHAINS) tclsh scripts/scan_shift.tcl $(1) $(CHECK_STAGE) $(2) && \
             $(CHECK_SIM) -f $(2)/files.f --top scan_shift_tb -nospecify

.PHONY: check-scan-shift check-scan-shift-tile check-scan-shift-top test-check-scan-shift
check-scan-shift-tile:
	@$(call check_run,$(CHECKS_DIR)/scan_shift_mpic_tile/run.log,$(call scan_shift,mpic_tile,$(CHECKS_DIR)/scan_shift_mpic_tile))

check-scan-shift-top:
	@$(call check_run,$(CHECKS_DIR)/scan_shift_mpic_top/run.log,$(call scan_shift,mpic_top,$(CHECKS_DIR)/scan_shift_mpic_top))

check-scan-shift: check-scan-shift-tile check-scan-shift-top

test-check-scan-shift:
	@$(call check_refuses,$(CHECKS_DIR)/scan_shift_cut/run.log,CHECK_EDIT=tests/cases/scan_shift/cut_chain_2.tcl $(call scan_shift,mpic_tile,$(CHECKS_DIR)/scan_shift_cut),1 of 4 chains)

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
# Until the levels are routed, each level's netlist and its placement
# parasitics are written from the stage database. Routed views replace them
# through the FLAT_* variables.
FLAT_DIR          = $(CHECKS_DIR)/flat_timing
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/mpic_top.v
FLAT_TILE_NETLIST ?= $(FLAT_DIR)/mpic_tile.v
FLAT_TOP_SPEF    ?= $(FLAT_DIR)/mpic_top.spef
FLAT_TILE_SPEF   ?= $(FLAT_DIR)/mpic_tile.spef
FLAT_CLOCKS      ?= propagated

flat_inputs = DESIGN=$(1) CHECK_STAGE=$(CHECK_STAGE) FLAT_DIR=$(FLAT_DIR) $(CHECK_PNR) scripts/flat_inputs.tcl

# $(call flat_run,MODE,CORNER,TILE_SPEF[,REPORTS])
flat_run = MODE=$(1) CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORTS=$(or $(4),$(FLAT_DIR)) \
           TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
           TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(3) $(CHECK_PNR) scripts/flat_timing.tcl

# The placement inputs are written first unless routed views were named
flat_prepare = $(if $(filter $(FLAT_DIR)/mpic_tile.spef,$(FLAT_TILE_SPEF)),flat-inputs)

.PHONY: flat-inputs check-flat-timing test-check-flat-timing
flat-inputs:
	@$(call check_run,$(FLAT_DIR)/inputs_mpic_tile.log,$(call flat_inputs,mpic_tile))
	@$(call check_run,$(FLAT_DIR)/inputs_mpic_top.log,$(call flat_inputs,mpic_top))

# Every mode and corner runs, and the target fails after the last if any failed
check-flat-timing: $(flat_prepare)
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    ( $(call check_run,$(FLAT_DIR)/$${mode}_$${corner}.log,$(call flat_run,$$mode,$$corner,$(FLAT_TILE_SPEF))) ) || failed=$$((failed + 1)); \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: flat timing failed in $$failed of 4 runs"; exit 1; fi; \
	echo "PASS: flat timing in every mode and corner"

# A missing tile SPEF must stop the run, and a tile SPEF without nets must
# leave the tiles' loaded nets unannotated and fail
test-check-flat-timing: $(flat_prepare)
	@$(call check_refuses,$(FLAT_DIR)/bad.log,$(call flat_run,func,SS,$(FLAT_DIR)/absent.spef,$(FLAT_DIR)/bad),is missing)
	@$(call check_refuses,$(FLAT_DIR)/bad_spef.log,$(call flat_run,func,SS,tests/cases/flat_timing/tile_without_nets.spef,$(FLAT_DIR)/bad),[0-9]+ nets without parasitics)

# ---------------------------------------------------------------------------
# Tile port paths
# ---------------------------------------------------------------------------
# A report, not a check: the worst slack from each group of the tile's
# inputs at SS and FF on the routed tile, for review finding R9
.PHONY: report-port-slack
report-port-slack:
	@mkdir -p $(CHECKS_DIR)/port_slack
	@for corner in SS FF; do \
	  CORNER=$$corner CHECK_STAGE=final $(CHECK_PNR) scripts/port_slack.tcl > $(CHECKS_DIR)/port_slack/mpic_tile_$$corner.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/port_slack/mpic_tile_$$corner.log; exit 1; }; \
	  grep -E "^(load_data|load_en|broadcast|stall) " $(CHECKS_DIR)/port_slack/mpic_tile_$$corner.log; \
	done

# ---------------------------------------------------------------------------
# All checks
# ---------------------------------------------------------------------------
.PHONY: checks test-checks
checks: check-vt-share check-utilisation check-four-state check-scan-shift check-flat-timing

test-checks: test-check-vt-share test-check-utilisation test-check-four-state test-check-scan-shift test-check-flat-timing
