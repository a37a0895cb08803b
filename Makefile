# ===========================================================================
# Makefile               MPIC synthesis, layout stages and checks
# ===========================================================================

include tools/tools.mk
include tools/checks.mk

export FLOW_HOME ?= /opt/orfs/flow

.DELETE_ON_ERROR:
.PHONY: FORCE

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

TILE_RTL ?= $(call rtl_files,mpic_tile)
TOP_RTL  ?= $(call rtl_files,mpic_top)

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# Each stage has inputs.sha, the sums of its scripts and of the stage before.
# It is rewritten only when a sum changes, so make reruns exactly the stages
# whose inputs changed in content, whatever the file dates say.
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
build/mpic_tile/synth/inputs.sha: $(TILE_RTL) constraints/mpic_tile_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(hash_inputs)

build/mpic_tile/synth/mpic_tile.v: build/mpic_tile/synth/inputs.sha
	$(call synthesize,mpic_tile,$(@D),constraints/mpic_tile_func.sdc,-,$(TILE_RTL))

build/mpic_top/synth/inputs.sha: $(TOP_RTL) constraints/mpic_top_func.sdc tools/synth.tcl tools/tools.mk \
                                 build/mpic_tile/views/inputs.sha FORCE
	$(hash_inputs)

build/mpic_top/synth/mpic_top.v: build/mpic_top/synth/inputs.sha | build/mpic_tile/views/mpic_tile_SS.lib
	$(call synthesize,mpic_top,$(@D),constraints/mpic_top_func.sdc,build/mpic_tile/views/mpic_tile_SS.lib,$(TOP_RTL))

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# $(1) design, $(2) stage, $(3) stage before, $(4) its database. A stage's
# own additional scripts are flow/lib/STAGE_*.tcl.
define layout_stage
build/$(1)/$(2)/inputs.sha: build/$(1)/$(3)/inputs.sha flow/lib/common.tcl flow/lib/$(2).tcl $(wildcard flow/lib/$(2)_*.tcl) \
                            flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/clock.tcl \
                            tools/tools.mk $(wildcard tools/hooks/*.tcl) FORCE
	$$(hash_inputs)

build/$(1)/$(2)/$(1).odb: build/$(1)/$(2)/inputs.sha | $(4)
	@mkdir -p $$(@D)
	$$(call pnr_stage,$(1),$(2))
endef

STAGES = floorplan scan_swap power global_place scan_stitch detail_place cts global_route detail_route eco final

define level_stages
$(call layout_stage,$(1),floorplan,synth,build/$(1)/synth/$(1).v)
$(call layout_stage,$(1),scan_swap,floorplan,build/$(1)/floorplan/$(1).odb)
$(call layout_stage,$(1),power,scan_swap,build/$(1)/scan_swap/$(1).odb)
$(call layout_stage,$(1),global_place,power,build/$(1)/power/$(1).odb)
$(call layout_stage,$(1),scan_stitch,global_place,build/$(1)/global_place/$(1).odb)
$(call layout_stage,$(1),detail_place,scan_stitch,build/$(1)/scan_stitch/$(1).odb)
$(call layout_stage,$(1),cts,detail_place,build/$(1)/detail_place/$(1).odb)
$(call layout_stage,$(1),global_route,cts,build/$(1)/cts/$(1).odb)
$(call layout_stage,$(1),detail_route,global_route,build/$(1)/global_route/$(1).odb)
$(call layout_stage,$(1),eco,detail_route,build/$(1)/detail_route/$(1).odb)
$(call layout_stage,$(1),final,eco,build/$(1)/eco/$(1).odb)
endef
$(foreach design,mpic_tile mpic_top,$(eval $(call level_stages,$(design))))

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# Streamed by KLayout with the platform's layer map, cells as instances.
# The top's tile instances take the routed tile's GDS.
build/mpic_tile/final/mpic_tile.gds: build/mpic_tile/final/inputs.sha flow/lib/gds.py | build/mpic_tile/final/mpic_tile.odb
	$(PYTHON_EXE) flow/lib/gds.py mpic_tile build/mpic_tile/final/mpic_tile.def $@ > build/mpic_tile/final/gds.log 2>&1

build/mpic_top/final/mpic_top.gds: build/mpic_top/final/inputs.sha flow/lib/gds.py build/mpic_tile/final/mpic_tile.gds \
                                   | build/mpic_top/final/mpic_top.odb
	$(PYTHON_EXE) flow/lib/gds.py mpic_top build/mpic_top/final/mpic_top.def $@ build/mpic_tile/final/mpic_tile.gds \
	  > build/mpic_top/final/gds.log 2>&1

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# LEF abstract and Liberty at SS, TT and FF from the routed level and its
# extracted parasitics. One session for each corner, so that no view takes
# another corner's delays. The top is built from the tile's views.
define views
build/$(1)/views/inputs.sha: build/$(1)/final/inputs.sha flow/lib/views.tcl FORCE
	$$(hash_inputs)

build/$(1)/views/$(1)_SS.lib: build/$(1)/views/inputs.sha | build/$(1)/final/$(1).odb
	@mkdir -p $$(@D)
	for corner in FF TT SS; do \
	  CORNER=$$$$corner VIEW_STAGE=final $$(call pnr_script,$(1),flow/lib/views.tcl,$$(@D)/views_$$$$corner.log) || exit 1; \
	done
endef
$(foreach design,mpic_tile mpic_top,$(eval $(call views,$(design))))

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
# GDS, LEF, Liberty, netlist, SPEF and SDC of each level in HANDOFF_ROOT,
# with a manifest that names the release. Each mode's SDC is read on the
# routed level with the tree built and written out with a literal
# reference register on every port delay, beside the flow's worst setup
# and hold slack at each corner. Each mode and corner is then timed from
# the handed files twice: by the place-and-route timer, which must give
# the flow's figures within HANDOFF_TOLERANCE ps, and by OpenSTA, which
# must stay within the bounds that scripts/handoff_sta.tcl derives from
# the known differences of the two timers. Every read-back runs, and the
# level fails after its manifest if any missed.
HANDOFF_FILES     = final/LEVEL.gds views/LEVEL.lef views/LEVEL_SS.lib views/LEVEL_TT.lib views/LEVEL_FF.lib \
                    final/LEVEL.v final/LEVEL.spef
HANDOFF_MODES     = func shift
HANDOFF_CORNERS   = SS FF
HANDOFF_TOLERANCE = 0.1
HANDOFF_CHECKS    = $(CHECKS_DIR)/handoff
HANDOFF_STA       = timeout $(CHECK_TIMEOUT) sta -no_splash -exit

# Release 1.0 unless the ECO's variables are given
HANDOFF_ROOT    ?= build/handoff
HANDOFF_RELEASE ?= 1.0
HANDOFF_BASE    ?=
HANDOFF_PATCH   ?=
HANDOFF_TARGET  ?= handoff-1.0
handoff_release  = HANDOFF_RELEASE=$(HANDOFF_RELEASE) HANDOFF_BASE=$(HANDOFF_BASE) HANDOFF_PATCH=$(HANDOFF_PATCH) \
                   HANDOFF_TARGET=$(HANDOFF_TARGET)

# $(call handoff_env,LEVEL,MODE,CORNER,WORK_DIR)
handoff_env = DESIGN=$(1) MODE=$(2) CORNER=$(3) HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) HANDOFF_WORK=$(4) \
              HANDOFF_TILE_DIR=$(HANDOFF_ROOT)/mpic_tile

# $(call handoff_readback,LEVEL,MODE,CORNER,WORK_DIR), and handoff_sta alike
handoff_readback = $(call handoff_env,$(1),$(2),$(3),$(4)) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
                   $(CHECK_PNR) scripts/handoff_readback.tcl
handoff_sta      = $(call handoff_env,$(1),$(2),$(3),$(4)) $(HANDOFF_STA) scripts/handoff_sta.tcl

# $(1) level, $(2) its build folder, $(3) hand-off files of other levels
# that its read-back takes
define handoff
$(HANDOFF_ROOT)/$(1)/.files: $(2)/final/$(1).gds $(2)/views/$(1)_SS.lib \
                             $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) scripts/handoff_sdc.tcl \
                             tools/hooks/single_inputs.tcl
	@rm -rf $$(@D) $(HANDOFF_CHECKS)/$(1)
	@mkdir -p $$(@D) $(HANDOFF_CHECKS)/$(1)
	cp $$(foreach file,$$(HANDOFF_FILES),$(2)/$$(subst LEVEL,$(1),$$(file))) $$(@D)
	for mode in $(HANDOFF_MODES); do \
	  MODE=$$$$mode HANDOFF_DIR=$$(@D) HANDOFF_WORK=$(HANDOFF_CHECKS)/$(1) $(LEVEL_DIRS) \
	    $$(call pnr_script,$(1),scripts/handoff_sdc.tcl,$(HANDOFF_CHECKS)/$(1)/sdc_$$$$mode.log) \
	    || { grep -E "^FAIL|Error" $(HANDOFF_CHECKS)/$(1)/sdc_$$$$mode.log; exit 1; }; \
	done
	@touch $$@

$(HANDOFF_ROOT)/$(1)/.done: $(HANDOFF_ROOT)/$(1)/.files $(3) \
                            scripts/handoff_readback.tcl scripts/handoff_sta.tcl scripts/handoff_manifest.tcl
	@failed=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    ( $$(call check_run,$(HANDOFF_CHECKS)/$(1)/readback_$$$${mode}_$$$${corner}.log,$$(call handoff_readback,$(1),$$$$mode,$$$$corner,$(HANDOFF_CHECKS)/$(1))) ) \
	      || failed=$$$$((failed + 1)); \
	    ( $$(call check_run,$(HANDOFF_CHECKS)/$(1)/sta_$$$${mode}_$$$${corner}.log,$$(call handoff_sta,$(1),$$$$mode,$$$$corner,$(HANDOFF_CHECKS)/$(1))) ) \
	      || failed=$$$$((failed + 1)); \
	  done; \
	done; \
	$(handoff_release) tclsh scripts/handoff_manifest.tcl $(1) $$(@D) $(HANDOFF_CHECKS)/$(1) $(HANDOFF_TOLERANCE) || exit 1; \
	if [ $$$$failed -ne 0 ]; then echo "FAIL: $(1) read-back missed in $$$$failed runs"; exit 1; fi
	@touch $$@
endef
$(eval $(call handoff,mpic_tile,$(TILE_BUILD),))
$(eval $(call handoff,mpic_top,$(TOP_BUILD),$(HANDOFF_ROOT)/mpic_tile/.files))

# A changed delay in a handed SDC must fail: every maximum output delay of
# the tile's functional SDC 1 ps larger for the place-and-route timer, and
# 100 ps larger for OpenSTA, whose allowance on outputs takes in the spread
# of the reference register's clock arrival
HANDOFF_BAD = $(HANDOFF_CHECKS)/bad

# $(call handoff_bad_sdc,PS)
handoff_bad_sdc = awk -v add=$(1) '/^set_output_delay .* -max / { $$2 = sprintf("%.4f", $$2 + add) } { print }' \
                    $(HANDOFF_ROOT)/mpic_tile/mpic_tile_func.sdc > $(HANDOFF_BAD)/mpic_tile_func_$(1).sdc
handoff_bad_readback = HANDOFF_SDC=$(HANDOFF_BAD)/mpic_tile_func_1.sdc $(call handoff_readback,mpic_tile,func,SS,$(HANDOFF_BAD))
handoff_bad_sta      = HANDOFF_SDC=$(HANDOFF_BAD)/mpic_tile_func_100.sdc $(call handoff_sta,mpic_tile,func,SS,$(HANDOFF_BAD))

.PHONY: test-handoff
test-handoff: $(HANDOFF_ROOT)/mpic_tile/.files
	@mkdir -p $(HANDOFF_BAD)
	@cp $(HANDOFF_CHECKS)/mpic_tile/flow_func.txt $(HANDOFF_CHECKS)/mpic_tile/flow_func_single.txt $(HANDOFF_BAD)
	@$(call handoff_bad_sdc,1)
	@$(call handoff_bad_sdc,100)
	@$(call check_refuses,$(HANDOFF_BAD)/readback.log,$(handoff_bad_readback),setup outputs differs by -1\.0)
	@$(call check_refuses,$(HANDOFF_BAD)/sta.log,$(handoff_bad_sta),setup outputs differs by -[0-9.]+ ps)

# ---------------------------------------------------------------------------
# Targets by level and stage
# ---------------------------------------------------------------------------
.PHONY: tile-synth top-synth synth tile-views top-views views tile-gds top-gds gds handoff-levels
tile-synth: build/mpic_tile/synth/mpic_tile.v
top-synth:  build/mpic_top/synth/mpic_top.v
synth:      tile-synth top-synth
tile-views: build/mpic_tile/views/mpic_tile_SS.lib
top-views:  build/mpic_top/views/mpic_top_SS.lib
views:      tile-views top-views
tile-gds:   build/mpic_tile/final/mpic_tile.gds
top-gds:    build/mpic_top/final/mpic_top.gds
gds:        tile-gds top-gds
handoff-levels: $(HANDOFF_ROOT)/mpic_tile/.done $(HANDOFF_ROOT)/mpic_top/.done

$(foreach stage,$(STAGES),$(eval .PHONY: tile-$(stage) top-$(stage) $(stage)))
$(foreach stage,$(STAGES),$(eval tile-$(stage): build/mpic_tile/$(stage)/mpic_tile.odb))
$(foreach stage,$(STAGES),$(eval top-$(stage): build/mpic_top/$(stage)/mpic_top.odb))
$(foreach stage,$(STAGES),$(eval $(stage): tile-$(stage) top-$(stage)))

.PHONY: tile-place top-place place
tile-place: tile-detail_place
top-place:  top-detail_place
place:      tile-place top-place

# ---------------------------------------------------------------------------
# Floorplan and scan check
# ---------------------------------------------------------------------------
# $(call check_floorplan,DESIGN,STAGE)
check_floorplan = DESIGN=$(1) CHECK_STAGE=$(2) $(PNR) scripts/check_floorplan.tcl > build/$(1)/$(2)/check_floorplan.log 2>&1 \
                  || { grep -E "^FAIL|Error" build/$(1)/$(2)/check_floorplan.log; exit 1; }

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top test-check-floorplan
check-floorplan-tile: build/mpic_tile/scan_swap/mpic_tile.odb build/mpic_tile/detail_place/mpic_tile.odb
	$(call check_floorplan,mpic_tile,scan_swap)
	$(call check_floorplan,mpic_tile,detail_place)

check-floorplan-top: build/mpic_top/detail_place/mpic_top.odb
	$(call check_floorplan,mpic_top,detail_place)

check-floorplan: check-floorplan-tile check-floorplan-top

# The check must refuse a tile whose result pin was moved to the east edge
test-check-floorplan: build/mpic_tile/detail_place/mpic_tile.odb
	@if DESIGN=mpic_tile CHECK_STAGE=detail_place CHECK_EDIT=tests/cases/check_floorplan/tile_pin_on_east_edge.tcl \
	    $(PNR) scripts/check_floorplan.tcl > build/mpic_tile/detail_place/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep -q "FAIL: pin res_data\[0\] on the east edge, wanted north" build/mpic_tile/detail_place/check_floorplan_bad.log
	@echo "check_floorplan refused tests/cases/check_floorplan/tile_pin_on_east_edge.tcl as it should"

# The flow's own checks must refuse an unmatched constraint, an open output,
# an unconnected supply and a tile off the die
.PHONY: test-flow-checks
test-flow-checks: build/mpic_tile/power/mpic_tile.odb build/mpic_top/power/mpic_top.odb
	for design in mpic_tile mpic_top; do \
	  $(call pnr_script,$$design,scripts/test_flow_checks.tcl,build/$$design/power/test_flow_checks.log) \
	    || { tail -5 build/$$design/power/test_flow_checks.log; exit 1; }; \
	  grep -E "refused|MISSED|every" build/$$design/power/test_flow_checks.log; \
	done

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Release 1.0's tile through global placement and stitching, its netlist
# proved equal to the RTL, and its floorplan held to the targets
.PHONY: ci-flow-1-0 tile-equivalence test
tile-equivalence: build/mpic_tile/scan_stitch/mpic_tile.odb
	sh tools/equivalence.sh mpic_tile scan_stitch $(TILE_RTL)

ci-flow-1-0: tile-equivalence build/mpic_tile/scan_swap/mpic_tile.odb
	$(call check_floorplan,mpic_tile,scan_swap)
	$(call check_floorplan,mpic_tile,scan_stitch)


# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# Pictures of the routed levels are drawn by OpenROAD, since the router
# draws none. The congestion map is drawn from the top's global routes.
define picture
runs/$(1).png: build/$(1)/final/$(1).odb
	QT_QPA_PLATFORM=offscreen DESIGN=$(1) PICTURE_DEF=build/$(1)/final/$(1).def PICTURE_PNG=$$@ \
	  openroad -no_splash -exit scripts/layout_picture.tcl > build/$(1)/final/picture.log 2>&1
	convert $$@ -colors 64 PNG8:$$@
endef
$(foreach design,mpic_tile mpic_top,$(eval $(call picture,$(design))))

TILE_SIZE = $(shell awk '/^die/ {print $$2 ":" $$4}' build/mpic_tile/final/summary.rpt 2>/dev/null)

runs/mpic_top_congestion.png: build/mpic_top/global_route/mpic_top.odb flow/lib/congestion_map.py
	$(PYTHON_EXE) flow/lib/congestion_map.py build/mpic_top/global_route/mpic_top.segments \
	  build/mpic_top/global_route/mpic_top.def $@ mpic_tile:$(TILE_SIZE) > build/mpic_top/global_route/congestion_map.log 2>&1
	convert $@ -colors 64 PNG8:$@

.PHONY: pictures
pictures: runs/mpic_tile.png runs/mpic_top.png runs/mpic_top_congestion.png

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# The top's IR feed points at its bump sites are generated from the routed
# top's M9 straps into signoff/mpic_top.bumps.toml, which is committed
.PHONY: bump-sources
bump-sources: build/mpic_top/final/mpic_top.odb
	python3 scripts/bump_sources.py build/mpic_top/final/mpic_top.def signoff/mpic_top.bumps.toml

# $(call routed_checks,TILE_BUILD,TOP_BUILD): the project's checks on the
# routed netlists and parasitics of both levels
routed_checks = CHECK_STAGE=final \
                FLAT_TOP_NETLIST=$(2)/final/mpic_top.v FLAT_TILE_NETLIST=$(1)/final/mpic_tile.v \
                FLAT_TOP_SPEF=$(2)/final/mpic_top.spef FLAT_TILE_SPEF=$(1)/final/mpic_tile.spef
ROUTED_CHECKS = $(call routed_checks,build/mpic_tile,build/mpic_top)

# $(call signoff_run,CONFIG)
SIGNOFF_DIR = build/signoff
signoff_run = signoff run signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1)

# $(call signoff_pass,CONFIG): as signoff_run, but a verdict of OPEN, whose
# exit status is 0, fails as well
signoff_pass = $(call signoff_run,$(1)) 2>&1 | tee $(SIGNOFF_DIR)/$(1).log; grep -q "^SIGNOFF PASS" $(SIGNOFF_DIR)/$(1).log

# ---------------------------------------------------------------------------
# ECO levels
# ---------------------------------------------------------------------------
# Release 1.1 is an ECO on release 1.0's routed levels. Its hand-off and
# checks are the release's own targets on the ECO's folders, with outputs
# of their own. The ECO keeps release 1.0's scan chains, so the scan shift
# run takes their stitch reports.
ECO_LEVELS = TILE_BUILD=$(ECO_TILE) TOP_BUILD=$(ECO_TOP) TOP_DESIGN=mpic_top_eco \
             TILE_CHAINS=build/mpic_tile/scan_stitch/chains.rpt TOP_CHAINS=build/mpic_top/scan_stitch/chains.rpt \
             CHECKS_DIR=build/checks_eco HANDOFF_ROOT=build/handoff_eco \
             HANDOFF_RELEASE=1.1 HANDOFF_BASE=1.0 HANDOFF_PATCH=$(ECO_PATCH) HANDOFF_TARGET=eco-handoff

.PHONY: eco-handoff eco-checks eco-signoff-tile eco-signoff-top
eco-handoff:
	$(MAKE) --no-print-directory handoff-levels $(ECO_LEVELS)

eco-checks: eco-src
	@failed=0; \
	$(MAKE) --no-print-directory -k checks $(ECO_LEVELS) $(call routed_checks,$(ECO_TILE),$(ECO_TOP)) || failed=1; \
	$(MAKE) --no-print-directory check-eco-top-layout || failed=1; \
	exit $$failed

# The top's check of levels reads the report of the ECO tile's own run
eco-signoff-tile: eco-src eco-synth eco-tile-gds
	$(call signoff_run,mpic_tile_eco)

eco-signoff-top: eco-src eco-tile-views eco-top-gds eco-top-views
	$(call signoff_run,mpic_top_eco)

# ---------------------------------------------------------------------------
# Release 1.2 levels
# ---------------------------------------------------------------------------
# Release 1.2 swaps thresholds on release 1.1's routed levels and keeps
# their scan chains, which are release 1.0's
LP_LEVELS = TILE_BUILD=$(LP_TILE) TOP_BUILD=$(LP_TOP) TOP_DESIGN=mpic_top_eco \
            TILE_CHAINS=build/mpic_tile/scan_stitch/chains.rpt TOP_CHAINS=build/mpic_top/scan_stitch/chains.rpt \
            CHECKS_DIR=build/checks_lp HANDOFF_ROOT=build/handoff_lp \
            HANDOFF_RELEASE=1.2 HANDOFF_BASE=1.1 HANDOFF_PATCH=$(ECO_PATCH) HANDOFF_TARGET=handoff-1.2

.PHONY: handoff handoff-1.0 handoff-1.2 lp-handoff lp-checks lp-signoff-tile lp-signoff-top
# make handoff hands off the newest release
handoff: r13-handoff

handoff-1.0: handoff-levels

handoff-1.2: lp-handoff

lp-handoff: eco-src
	$(MAKE) --no-print-directory handoff-levels $(LP_LEVELS)

lp-checks: eco-src
	$(MAKE) --no-print-directory -k checks $(LP_LEVELS) $(call routed_checks,$(LP_TILE),$(LP_TOP))

lp-signoff-tile: eco-src eco-synth lp-tile-gds
	$(call signoff_run,mpic_tile_lp)

lp-signoff-top: eco-src lp-tile-views lp-top-gds lp-top-views
	$(call signoff_run,mpic_top_lp)

# ---------------------------------------------------------------------------
# Release 1.3 levels
# ---------------------------------------------------------------------------
# Release 1.3's tile is built again from release 1.1's RTL with release
# 1.1's scan chains; the top is release 1.2's
R13_LEVELS = TILE_BUILD=$(R13_LP_TILE) TOP_BUILD=$(R13_TOP) TOP_DESIGN=mpic_top_eco \
             TILE_CHAINS=$(R13_TILE)/scan_stitch/chains.rpt TOP_CHAINS=build/mpic_top/scan_stitch/chains.rpt \
             CHECKS_DIR=build/checks_r13 HANDOFF_ROOT=build/handoff_1_3 \
             HANDOFF_RELEASE=1.3 HANDOFF_BASE=1.1 HANDOFF_PATCH=$(ECO_PATCH) HANDOFF_TARGET=handoff

.PHONY: r13-handoff r13-checks r13-signoff-tile r13-signoff-top
r13-handoff: eco-src
	$(MAKE) --no-print-directory handoff-levels $(R13_LEVELS)

r13-checks: eco-src
	$(MAKE) --no-print-directory -k checks $(R13_LEVELS) $(call routed_checks,$(R13_LP_TILE),$(R13_TOP))

r13-signoff-tile: eco-src tile-1-3-synth tile-1-3-gds
	$(call signoff_run,mpic_tile_1_3)

r13-signoff-top: eco-src tile-1-3-views top-1-3-gds top-1-3-views
	$(call signoff_run,mpic_top_1_3)

# ---------------------------------------------------------------------------
# Earlier releases rebuilt
# ---------------------------------------------------------------------------
# The netlists, DEFs and SPEFs of releases 1.0 to 1.3 against the SHA-256
# sums in runs/release_sums.sha256, which make release-sums writes from a
# build and which are committed
RELEASE_SUMS       = runs/release_sums.sha256
RELEASE_SUMS_FILES = mpic_tile/synth/mpic_tile.v mpic_tile/final/mpic_tile.v mpic_tile/final/mpic_tile.def \
                     mpic_tile/final/mpic_tile.spef mpic_top/synth/mpic_top.v mpic_top/final/mpic_top.v \
                     mpic_top/final/mpic_top.def mpic_top/final/mpic_top.spef \
                     mpic_tile_eco/synth/mpic_tile.v mpic_tile_eco/final/mpic_tile.v mpic_tile_eco/final/mpic_tile.def \
                     mpic_tile_eco/final/mpic_tile.spef mpic_top_eco/final/mpic_top.v mpic_top_eco/final/mpic_top.def \
                     mpic_top_eco/final/mpic_top.spef \
                     mpic_tile_lp/final/mpic_tile.v mpic_tile_lp/final/mpic_tile.def mpic_tile_lp/final/mpic_tile.spef \
                     mpic_top_lp/final/mpic_top.v mpic_top_lp/final/mpic_top.def mpic_top_lp/final/mpic_top.spef \
                     mpic_tile_1_3/synth/mpic_tile.v mpic_tile_1_3_lp/final/mpic_tile.v \
                     mpic_tile_1_3_lp/final/mpic_tile.def mpic_tile_1_3_lp/final/mpic_tile.spef \
                     mpic_top_1_3/final/mpic_top.v mpic_top_1_3/final/mpic_top.def mpic_top_1_3/final/mpic_top.spef
RELEASE_SUMS_COUNT = $(words $(RELEASE_SUMS_FILES))

# The build whose files make release-sums records (a clean build's)
RELEASE_SUMS_BUILD ?= build

.PHONY: release-sums check-release-sums test-check-release-sums
release-sums:
	{ echo "# SHA-256 of the netlists, DEFs and SPEFs of releases 1.0 to 1.3, under build/."; \
	  echo "# Written by 'make release-sums' (Makefile) from a clean build of the four releases."; \
	  cd $(RELEASE_SUMS_BUILD) && sha256sum $(RELEASE_SUMS_FILES); } > $(RELEASE_SUMS)

check-release-sums:
	@$(call check_run,build/checks/release_sums/check.log,sh scripts/check_release_sums.sh $(RELEASE_SUMS) build)

# A copy of the builds with one byte of the ECO tile's DEF changed must fail
RELEASE_SUMS_BAD = build/checks/release_sums/bad
test-check-release-sums:
	@rm -rf $(RELEASE_SUMS_BAD) && mkdir -p $(RELEASE_SUMS_BAD)
	@for file in $(RELEASE_SUMS_FILES); do mkdir -p $(RELEASE_SUMS_BAD)/$$(dirname $$file); \
	  ln -s $(CURDIR)/build/$$file $(RELEASE_SUMS_BAD)/$$file; done
	@rm $(RELEASE_SUMS_BAD)/mpic_tile_eco/final/mpic_tile.def
	@sed '1s/./#/' build/mpic_tile_eco/final/mpic_tile.def > $(RELEASE_SUMS_BAD)/mpic_tile_eco/final/mpic_tile.def
	@$(call check_refuses,build/checks/release_sums/bad.log,sh scripts/check_release_sums.sh $(RELEASE_SUMS) $(RELEASE_SUMS_BAD),1 of $(RELEASE_SUMS_COUNT) release files differ)

# ---------------------------------------------------------------------------
# Sign-off of each release
# ---------------------------------------------------------------------------
# A whole sign-off run takes up to 29 GB of the machine's 47, so the runs go
# one at a time, each tile before its top. Every step goes ahead whatever
# the one before gave, and the target fails at the end if any failed.
ECO_BUILD_LOG = build/eco/build.log

# Release 1.0: its levels, hand-off, sign-off and checks
.PHONY: signoff-1.0 signoff-1.1 signoff
signoff-1.0: gds views
	@failed=0; \
	$(MAKE) --no-print-directory handoff-1.0 || failed=$$((failed + 1)); \
	$(call signoff_run,mpic_tile) || failed=$$((failed + 1)); \
	$(call signoff_run,mpic_top) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -k checks $(ROUTED_CHECKS) || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "make signoff-1.0: $$failed of 4 steps failed"; exit 1; fi

# Release 1.1: the ECO levels, hand-off, sign-off and checks
signoff-1.1: gds views
	@failed=0; \
	$(MAKE) --no-print-directory -k eco-src eco || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory eco-handoff || failed=$$((failed + 1)); \
	$(call signoff_run,mpic_tile_eco) || failed=$$((failed + 1)); \
	$(call signoff_run,mpic_top_eco) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -k eco-checks || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "make signoff-1.1: $$failed of 5 steps failed"; exit 1; fi

# Release 1.2: releases 1.0 and 1.1 are rebuilt and compared with their
# recorded sums, release 1.2 is built on them and signed off, and its
# hand-off and checks run beside the tile's sign-off run. Without release
# 1.2's layouts nothing is left to sign off, and the target stops.
LP_SIDE_LOG = build/lp/side.log

.PHONY: signoff-1.2
signoff-1.2: gds views
	@failed=0; \
	mkdir -p $(dir $(ECO_BUILD_LOG)) $(dir $(LP_SIDE_LOG)); \
	$(MAKE) --no-print-directory -k eco-src eco > $(ECO_BUILD_LOG) 2>&1 || { tail -20 $(ECO_BUILD_LOG); failed=$$((failed + 1)); }; \
	$(MAKE) --no-print-directory lp || { echo "make signoff-1.2: release 1.2 was not built"; exit 1; }; \
	( status=0; $(MAKE) --no-print-directory lp-handoff || status=1; \
	  $(MAKE) --no-print-directory -k lp-checks || status=1; exit $$status ) > $(LP_SIDE_LOG) 2>&1 & side=$$!; \
	$(call signoff_run,mpic_tile_lp) || failed=$$((failed + 1)); \
	if ! wait $$side; then failed=$$((failed + 1)); fi; \
	grep -E "^(PASS|FAIL)" $(LP_SIDE_LOG); \
	$(call signoff_run,mpic_top_lp) || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "make signoff-1.2: $$failed of 5 steps failed"; exit 1; fi

# Release 1.3: releases 1.0, 1.1 and 1.2 are rebuilt, release 1.3's tile
# and top are built, the four releases are compared with their recorded
# sums, and its hand-off, the project checks and the tile's interface checks run
# beside the tile's sign-off run. Without release 1.3's layouts nothing is
# left to sign off, and the target stops.
LP_BUILD_LOG  = build/lp/build.log
R13_BUILD_LOG = build/r13/build.log
R13_SIDE_LOG  = build/r13/side.log

.PHONY: signoff-1.3

signoff-1.3: gds views
	@failed=0; \
	mkdir -p $(dir $(ECO_BUILD_LOG)) $(dir $(LP_BUILD_LOG)) $(dir $(R13_SIDE_LOG)); \
	$(MAKE) --no-print-directory -k eco-src eco > $(ECO_BUILD_LOG) 2>&1 || { tail -20 $(ECO_BUILD_LOG); failed=$$((failed + 1)); }; \
	$(MAKE) --no-print-directory lp > $(LP_BUILD_LOG) 2>&1 || { tail -20 $(LP_BUILD_LOG); failed=$$((failed + 1)); }; \
	$(MAKE) --no-print-directory release-1-3 > $(R13_BUILD_LOG) 2>&1 \
	  || { tail -20 $(R13_BUILD_LOG); echo "make signoff: release 1.3 was not built"; exit 1; }; \
	$(MAKE) --no-print-directory check-release-sums || failed=$$((failed + 1)); \
	( status=0; $(MAKE) --no-print-directory r13-handoff || status=1; \
	  $(MAKE) --no-print-directory -k r13-checks || status=1; \
	  $(MAKE) --no-print-directory tile-1-3-checks || status=1; exit $$status ) > $(R13_SIDE_LOG) 2>&1 & side=$$!; \
	$(call signoff_run,mpic_tile_1_3) || failed=$$((failed + 1)); \
	if ! wait $$side; then failed=$$((failed + 1)); fi; \
	grep -E "^(PASS|FAIL)" $(R13_SIDE_LOG); \
	$(call signoff_run,mpic_top_1_3) || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "make signoff: $$failed of 7 steps failed"; exit 1; fi

# Release 2.0, the newest: releases 1.0 to 1.3 are rebuilt and compared
# with their recorded sums, release 2.0's tile and top are built, and its
# four-state bench, the project checks, the top's floorplan check and the
# hand-off views with their read-back run beside the tile's sign-off run.
# The target ends with status 0 only when both levels read SIGNOFF PASS and
# every side step passes. Without release 2.0's layouts nothing is left to
# sign off, and the target stops.
R20_BUILD_LOG = build/r20/build.log
R20_SIDE_LOG  = build/r20/side.log

.PHONY: signoff-2.0
signoff: signoff-2.0

signoff-2.0: gds views
	@failed=0; \
	mkdir -p $(dir $(ECO_BUILD_LOG)) $(dir $(LP_BUILD_LOG)) $(dir $(R13_BUILD_LOG)) $(dir $(R20_SIDE_LOG)); \
	$(MAKE) --no-print-directory -k eco-src eco > $(ECO_BUILD_LOG) 2>&1 || { tail -20 $(ECO_BUILD_LOG); failed=$$((failed + 1)); }; \
	$(MAKE) --no-print-directory lp > $(LP_BUILD_LOG) 2>&1 || { tail -20 $(LP_BUILD_LOG); failed=$$((failed + 1)); }; \
	$(MAKE) --no-print-directory release-1-3 > $(R13_BUILD_LOG) 2>&1 || { tail -20 $(R13_BUILD_LOG); failed=$$((failed + 1)); }; \
	$(MAKE) --no-print-directory check-release-sums || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory release-2-0 > $(R20_BUILD_LOG) 2>&1 \
	  || { tail -20 $(R20_BUILD_LOG); echo "make signoff: release 2.0 was not built"; exit 1; }; \
	( status=0; $(MAKE) --no-print-directory r20-bench-four-state || status=1; \
	  $(MAKE) --no-print-directory -k r20-checks || status=1; \
	  $(MAKE) --no-print-directory -k check-floorplan-2-0 || status=1; \
	  $(MAKE) --no-print-directory -k r20-handoff || status=1; exit $$status ) > $(R20_SIDE_LOG) 2>&1 & side=$$!; \
	{ $(call signoff_pass,mpic_tile_2_0); } || failed=$$((failed + 1)); \
	if ! wait $$side; then failed=$$((failed + 1)); fi; \
	grep -E "^(PASS|FAIL)|^floorplan check" $(R20_SIDE_LOG); \
	{ $(call signoff_pass,mpic_top_2_0); } || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory r20-loads-table || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "make signoff: $$failed of 9 steps failed"; exit 1; fi

# ---------------------------------------------------------------------------
# Release 1.1 ECO
# ---------------------------------------------------------------------------
include eco/eco.mk
include eco/leakage.mk
include eco/tile_1_3.mk
include eco/release_2_0.mk

# ---------------------------------------------------------------------------
# Release 1.3: each tile output's worst edge at the top (design review, L3)
# ---------------------------------------------------------------------------
# Release 1.2's top with its tile and release 1.3's with the new tile, both
# on the sign-off's extraction of the top's wires (which the releases
# share), into runs/release_1_3_output_edges.txt
R13_EDGES = runs/release_1_3_output_edges.txt

.PHONY: r13-output-edges
r13-output-edges: | $(LP_TOP_RC)/parasitics/SS.spef $(LP_TOP_ROOT)/.links $(R13_TOP_ROOT)/.links
	@mkdir -p build/r13/edges
	cd $(LP_TOP_ROOT) && EDGES_SPEF=$(CURDIR)/$(LP_TOP_RC)/parasitics/SS.spef EDGES_OUT=$(CURDIR)/build/r13/edges/release_1_2.txt \
	  $(call pnr_script,mpic_top,scripts/tile_output_edges.tcl,$(CURDIR)/build/r13/edges/release_1_2.log)
	cd $(R13_TOP_ROOT) && EDGES_SPEF=$(CURDIR)/$(LP_TOP_RC)/parasitics/SS.spef EDGES_OUT=$(CURDIR)/build/r13/edges/release_1_3.txt \
	  $(call pnr_script,mpic_top,scripts/tile_output_edges.tcl,$(CURDIR)/build/r13/edges/release_1_3.log)
	{ echo "# port, worst edge at the top in release 1.2 (ps, instance), in release 1.3 (ps, instance); limit 320 ps"; \
	  echo "# Generated by 'make r13-output-edges' (Makefile, scripts/tile_output_edges.tcl); do not edit."; \
	  grep -v '^#' build/r13/edges/release_1_2.txt | sort -k1,1 > build/r13/edges/release_1_2.sorted; \
	  grep -v '^#' build/r13/edges/release_1_3.txt | sort -k1,1 > build/r13/edges/release_1_3.sorted; \
	  join build/r13/edges/release_1_2.sorted build/r13/edges/release_1_3.sorted | sort -k4 -n -r; } > $(R13_EDGES)
	@test "$$(grep -vc '^#' $(R13_EDGES))" -eq 68 || { echo "FAIL: $(R13_EDGES) does not hold 68 outputs"; exit 1; }

# Release 1.3: the tile's total power at TT against release 1.1's, by class
# of cell, from the power-only runs at TT of both tiles (each its own --out)
R13_POWER_CLASSES = runs/release_1_3_power_by_class.tsv

.PHONY: r13-power-by-class
r13-power-by-class: | eco lp release-1-3
	@mkdir -p build/r13
	signoff run signoff/mpic_tile_eco_tt.toml --only power --out $(SIGNOFF_DIR)/mpic_tile_eco_tt > build/r13/power_1_1_tt.log 2>&1 \
	  || { tail -5 build/r13/power_1_1_tt.log; exit 1; }
	signoff run signoff/mpic_tile_1_3_tt.toml --only power --out $(SIGNOFF_DIR)/mpic_tile_1_3_tt > build/r13/power_1_3_tt.log 2>&1 \
	  || { tail -5 build/r13/power_1_3_tt.log; exit 1; }
	python3 scripts/power_by_class.py $(SIGNOFF_DIR)/mpic_tile_eco_tt/power/instances.tsv \
	  $(SIGNOFF_DIR)/mpic_tile_1_3_tt/power/instances.tsv > $(R13_POWER_CLASSES)

# Release 1.3's routed tile, drawn as the other levels are
runs/mpic_tile_1_3.png: $(R13_LP_TILE)/final/mpic_tile.odb | $(R13_LP_TILE_ROOT)/.links
	cd $(R13_LP_TILE_ROOT) && QT_QPA_PLATFORM=offscreen DESIGN=mpic_tile PICTURE_DEF=build/mpic_tile/final/mpic_tile.def \
	  PICTURE_PNG=$(CURDIR)/$@ openroad -no_splash -exit scripts/layout_picture.tcl > build/mpic_tile/final/picture.log 2>&1
	convert $@ -colors 64 PNG8:$@

# CI reads the release folders named in the files above
include ci.mk
