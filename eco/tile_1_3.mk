# ===========================================================================
# tile_1_3.mk            release 1.3: the tile implemented again for leakage
# ===========================================================================
# Release 1.3 builds the tile again from release 1.1's RTL (the patched
# copy of eco.mk) with leakage as an objective at each step, and keeps
# release 1.1's outline, pins, grid, taps, scan chains and clock tree
# cells (plan, section 11). The stages are the release's own scripts, run
# from a folder whose flow/mpic_tile holds release 1.3's settings
# (flow/mpic_tile_1_3), flow/mpic_tile_1_1 release 1.1's, and whose
# build/mpic_tile leads to the new outputs.

R13_TILE       = build/mpic_tile_1_3
R13_TILE_ROOT  = build/r13/tile
R13_REF        = build/r13/ref

# Synthesis counts the leakiest twin of a cell this much larger than its
# area; the reason is in the release record, section 3
R13_LEAK_PRICE = 1

R13_SDC = constraints/mpic_tile_1_3_func.sdc constraints/mpic_tile_func.sdc \
          $(wildcard constraints/mpic_tile_1_3/*.sdc)

# ---------------------------------------------------------------------------
# Constraints from releases 1.1 and 1.2
# ---------------------------------------------------------------------------
# constraints/mpic_tile_1_3/*.sdc are generated and committed. make
# tile-1-3-constraints writes them again from the rebuilt releases:
# the output loads from release 1.2's routed top (its wires are release
# 1.1's, which the sign-off extracted for release 1.2's stage), port delays from release
# 1.1's routed tile at SS and FF under those loads, and the setup floor
# from its slack at each register under those delays.
.PHONY: tile-1-3-constraints
tile-1-3-constraints: eco-tile lp-top $(LP_TOP_ROOT)/.links $(ECO_TILE_ROOT)/.links
	@mkdir -p $(R13_REF)
	cd $(LP_TOP_ROOT) && LOADS_SPEF=build/mpic_top/final/mpic_top.spef LOADS_OUT=$(CURDIR)/$(R13_REF)/loads_flow.txt \
	  $(call pnr_script,mpic_top,scripts/tile_output_loads.tcl,$(CURDIR)/$(R13_REF)/loads_flow.log)
	cd $(LP_TOP_ROOT) && LOADS_SPEF=$(CURDIR)/$(SIGNOFF_DIR)/mpic_top_eco_rc/parasitics/SS.spef \
	  LOADS_OUT=$(CURDIR)/$(R13_REF)/loads_signoff.txt \
	  $(call pnr_script,mpic_top,scripts/tile_output_loads.tcl,$(CURDIR)/$(R13_REF)/loads_signoff.log)
	python3 scripts/tile_1_3_constraints.py loads $(R13_REF)/loads_flow.txt $(R13_REF)/loads_signoff.txt \
	  constraints/mpic_tile_1_3/loads.sdc
	CORNER=SS ARCS_DB=$(ECO_TILE)/final/mpic_tile.odb ARCS_SPEF=$(ECO_TILE)/final/mpic_tile.spef \
	  ARCS_LOADS=constraints/mpic_tile_1_3/loads.sdc ARCS_OUT=$(R13_REF)/ports_SS.txt \
	  $(call pnr_script,mpic_tile,scripts/port_arcs_derive.tcl,$(R13_REF)/ports_SS.log)
	CORNER=FF ARCS_DB=$(ECO_TILE)/final/mpic_tile.odb ARCS_SPEF=$(ECO_TILE)/final/mpic_tile.spef \
	  ARCS_LOADS=constraints/mpic_tile_1_3/loads.sdc ARCS_OUT=$(R13_REF)/ports_FF.txt \
	  ARCS_REFERENCE="$$(sed -n 's/^# reference //p' $(R13_REF)/ports_SS.txt)" \
	  $(call pnr_script,mpic_tile,scripts/port_arcs_derive.tcl,$(R13_REF)/ports_FF.log)
	python3 scripts/tile_1_3_constraints.py ports $(R13_REF)/ports_SS.txt $(R13_REF)/ports_FF.txt \
	  constraints/mpic_tile_1_3/ports.sdc
	SLACK_DB=$(ECO_TILE)/final/mpic_tile.odb SLACK_SPEF=$(ECO_TILE)/final/mpic_tile.spef \
	  SLACK_OUT=$(R13_REF)/slack_1_1_func.txt \
	  $(call pnr_script,mpic_tile,scripts/endpoint_slack.tcl,$(R13_REF)/slack_1_1_func.log)
	python3 scripts/tile_1_3_constraints.py floor $(R13_REF)/slack_1_1_func.txt constraints/mpic_tile_1_3/floor.sdc
	python3 scripts/output_drivers.py $(ECO_TILE)/final/mpic_tile.v flow/mpic_tile_1_3/output_drivers.tsv
	cd $(ECO_TILE_ROOT) && CORNER=SS ARRIVALS_OUT=$(CURDIR)/$(R13_REF)/arrivals_1_1_SS.txt \
	  $(call pnr_script,mpic_tile,scripts/port_clock_arrivals.tcl,$(CURDIR)/$(R13_REF)/arrivals_1_1_SS.log)
	python3 scripts/port_registers.py $(R13_REF)/arrivals_1_1_SS.txt $(ECO_TILE)/final/mpic_tile.def \
	  flow/mpic_tile_1_3/port_registers.tsv
	python3 scripts/release_scan_chains.py $(ECO_TILE)/final/mpic_tile.def flow/mpic_tile_1_3/scan_chains.tsv
	python3 scripts/release_port_paths.py $(ECO_TILE)/final/mpic_tile.def flow/mpic_tile_1_3/port_paths.tsv

# ---------------------------------------------------------------------------
# Run folder
# ---------------------------------------------------------------------------
$(R13_TILE_ROOT)/.links:
	mkdir -p $(R13_TILE_ROOT)/build $(R13_TILE_ROOT)/flow $(R13_TILE)
	for folder in constraints scripts tools; do ln -sfn $(CURDIR)/$$folder $(R13_TILE_ROOT)/$$folder; done
	ln -sfn $(CURDIR)/flow/lib $(R13_TILE_ROOT)/flow/lib
	ln -sfn $(CURDIR)/flow/mpic_tile_1_3 $(R13_TILE_ROOT)/flow/mpic_tile
	ln -sfn $(CURDIR)/flow/mpic_tile $(R13_TILE_ROOT)/flow/mpic_tile_1_1
	ln -sfn $(CURDIR)/$(R13_TILE) $(R13_TILE_ROOT)/build/mpic_tile
	@touch $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(R13_TILE)/synth/inputs.sha: $(ECO_SRC)/inputs.sha $(R13_SDC) tools/synth.tcl tools/tools.mk eco/tile_1_3.mk FORCE
	$(hash_inputs)

$(R13_TILE)/synth/mpic_tile.v: $(R13_TILE)/synth/inputs.sha | $(ECO_SRC)/.patched
	SYNTH_LEAK_PRICE=$(R13_LEAK_PRICE) $(call synthesize,mpic_tile,$(@D),constraints/mpic_tile_1_3_func.sdc,-,$(ECO_TILE_RTL))

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# $(1) stage, $(2) stage before, $(3) its database
R13_SETTINGS = flow/mpic_tile_1_3/setup.tcl flow/mpic_tile_1_3/floorplan.tcl flow/mpic_tile_1_3/clock.tcl \
               flow/mpic_tile_1_3/output_drivers.tsv flow/mpic_tile_1_3/port_registers.tsv \
               flow/mpic_tile_1_3/scan_chains.tsv flow/mpic_tile_1_3/port_paths.tsv \
               flow/mpic_tile/setup.tcl flow/mpic_tile/floorplan.tcl flow/mpic_tile/clock.tcl

define r13_stage
$(R13_TILE)/$(1)/inputs.sha: $(R13_TILE)/$(2)/inputs.sha flow/lib/common.tcl flow/lib/$(1).tcl $(wildcard flow/lib/$(1)_*.tcl) \
                             $(R13_SETTINGS) $(R13_SDC) tools/tools.mk $(wildcard tools/hooks/*.tcl) FORCE
	$$(hash_inputs)

$(R13_TILE)/$(1)/mpic_tile.odb: $(R13_TILE)/$(1)/inputs.sha | $(3) $(R13_TILE_ROOT)/.links
	@mkdir -p $$(@D)
	export RELEASE_REGISTER_DEF=$(CURDIR)/$(ECO_TILE)/final/mpic_tile.def RELEASE_CLOCK_TREE=$(CURDIR)/$(R13_REF)/clock_tree.tsv; \
	cd $(R13_TILE_ROOT) && $$(call pnr_stage,mpic_tile,$(1))
endef

# Global placement starts the registers at release 1.1's places, and the
# clock tree stage builds release 1.1's tree again
$(R13_TILE)/global_place/inputs.sha: $(ECO_TILE)/final/mpic_tile.def
$(R13_TILE)/cts/inputs.sha: $(R13_REF)/clock_tree.tsv

$(R13_REF)/clock_tree.tsv: $(ECO_TILE)/final/mpic_tile.def scripts/release_clock_tree.py
	@mkdir -p $(@D)
	python3 scripts/release_clock_tree.py $< $@

$(eval $(call r13_stage,floorplan,synth,$(R13_TILE)/synth/mpic_tile.v))
$(eval $(call r13_stage,scan_swap,floorplan,$(R13_TILE)/floorplan/mpic_tile.odb))
$(eval $(call r13_stage,power,scan_swap,$(R13_TILE)/scan_swap/mpic_tile.odb))
$(eval $(call r13_stage,global_place,power,$(R13_TILE)/power/mpic_tile.odb))
$(eval $(call r13_stage,scan_stitch,global_place,$(R13_TILE)/global_place/mpic_tile.odb))
$(eval $(call r13_stage,detail_place,scan_stitch,$(R13_TILE)/scan_stitch/mpic_tile.odb))
$(eval $(call r13_stage,cts,detail_place,$(R13_TILE)/detail_place/mpic_tile.odb))
$(eval $(call r13_stage,global_route,cts,$(R13_TILE)/cts/mpic_tile.odb))
$(eval $(call r13_stage,detail_route,global_route,$(R13_TILE)/global_route/mpic_tile.odb))
$(eval $(call r13_stage,eco,detail_route,$(R13_TILE)/detail_route/mpic_tile.odb))
$(eval $(call r13_stage,final,eco,$(R13_TILE)/eco/mpic_tile.odb))

# ---------------------------------------------------------------------------
# GDS of the routed tile, for the sign-off's extraction
# ---------------------------------------------------------------------------
$(R13_TILE)/final/mpic_tile.gds: $(R13_TILE)/final/inputs.sha flow/lib/gds.py | $(R13_TILE)/final/mpic_tile.odb
	cd $(R13_TILE_ROOT) && $(PYTHON_EXE) flow/lib/gds.py mpic_tile build/mpic_tile/final/mpic_tile.def \
	  build/mpic_tile/final/mpic_tile.gds > build/mpic_tile/final/gds.log 2>&1

# ---------------------------------------------------------------------------
# Swap stage
# ---------------------------------------------------------------------------
# The last step is release 1.2's swap stage with its rules and exclusions,
# on the routed tile and its parasitics as the sign-off extracts them. In
# the functional mode it also reads release 1.3's port delays and loads,
# so that no swap costs a port arc. Its outputs, final stage, GDS and
# views are release 1.3's tile.
R13_LP_TILE      = build/mpic_tile_1_3_lp
R13_LP_TILE_ROOT = build/r13/tile_lp
R13_PRE_RC       = $(SIGNOFF_DIR)/mpic_tile_1_3_pre_rc

$(R13_LP_TILE_ROOT)/.links:
	mkdir -p $(R13_LP_TILE_ROOT)/build $(R13_LP_TILE_ROOT)/flow $(R13_LP_TILE)
	for folder in constraints scripts tools; do ln -sfn $(CURDIR)/$$folder $(R13_LP_TILE_ROOT)/$$folder; done
	ln -sfn $(CURDIR)/flow/lib $(R13_LP_TILE_ROOT)/flow/lib
	ln -sfn $(CURDIR)/flow/mpic_tile_1_3 $(R13_LP_TILE_ROOT)/flow/mpic_tile
	ln -sfn $(CURDIR)/flow/mpic_tile $(R13_LP_TILE_ROOT)/flow/mpic_tile_1_1
	ln -sfn $(CURDIR)/$(R13_LP_TILE) $(R13_LP_TILE_ROOT)/build/mpic_tile
	@touch $@

$(R13_PRE_RC)/parasitics/SS.spef: $(R13_TILE)/final/inputs.sha | $(R13_TILE)/final/mpic_tile.gds eco-src
	@mkdir -p build/r13
	signoff run signoff/mpic_tile_1_3_pre.toml --only parasitics --out $(R13_PRE_RC) > build/r13/tile_pre_rc.log 2>&1 \
	  || { tail -20 build/r13/tile_pre_rc.log; exit 1; }
	@test -s $(R13_PRE_RC)/parasitics/FF.spef

$(R13_LP_TILE)/eco/inputs.sha: $(R13_TILE)/final/inputs.sha $(R13_PRE_RC)/parasitics/SS.spef $(RECOVER_SCRIPTS) \
                               $(R13_SETTINGS) flow/mpic_tile/recover.tcl flow/mpic_tile_1_3/recover.tcl \
                               $(R13_SDC) constraints/mpic_tile_shift.sdc FORCE
	$(hash_inputs)

$(R13_LP_TILE)/eco/mpic_tile.odb: $(R13_LP_TILE)/eco/inputs.sha | $(R13_TILE)/final/mpic_tile.odb $(LP_TABLE) $(R13_LP_TILE_ROOT)/.links
	@rm -rf $(R13_LP_TILE)/recover && mkdir -p $(R13_LP_TILE)/recover
	export RECOVER_SDC_EXTRA="constraints/mpic_tile_1_3/loads.sdc constraints/mpic_tile_1_3/ports.sdc"; \
	$(call recover_stage,mpic_tile,$(R13_LP_TILE),$(R13_LP_TILE_ROOT),$(R13_TILE),$(R13_PRE_RC))

$(R13_LP_TILE)/final/inputs.sha: $(R13_LP_TILE)/eco/inputs.sha flow/lib/final.tcl flow/lib/common.tcl $(R13_SETTINGS) \
                                 tools/tools.mk $(wildcard tools/hooks/*.tcl) FORCE
	$(hash_inputs)

$(R13_LP_TILE)/final/mpic_tile.odb: $(R13_LP_TILE)/final/inputs.sha | $(R13_LP_TILE)/eco/mpic_tile.odb
	cd $(R13_LP_TILE_ROOT) && $(call pnr_stage,mpic_tile,final)

$(R13_LP_TILE)/final/mpic_tile.gds: $(R13_LP_TILE)/final/inputs.sha flow/lib/gds.py | $(R13_LP_TILE)/final/mpic_tile.odb
	cd $(R13_LP_TILE_ROOT) && $(PYTHON_EXE) flow/lib/gds.py mpic_tile build/mpic_tile/final/mpic_tile.def \
	  build/mpic_tile/final/mpic_tile.gds > build/mpic_tile/final/gds.log 2>&1

$(R13_LP_TILE)/views/inputs.sha: $(R13_LP_TILE)/final/inputs.sha flow/lib/views.tcl FORCE
	$(hash_inputs)

$(R13_LP_TILE)/views/mpic_tile_SS.lib: $(R13_LP_TILE)/views/inputs.sha | $(R13_LP_TILE)/final/mpic_tile.odb
	@mkdir -p $(@D)
	cd $(R13_LP_TILE_ROOT) && for corner in FF TT SS; do \
	  CORNER=$$corner VIEW_STAGE=final $(call pnr_script,mpic_tile,flow/lib/views.tcl,build/mpic_tile/views/views_$$corner.log) || exit 1; \
	done

# ---------------------------------------------------------------------------
# Interface checks against release 1.1 (design review, L4)
# ---------------------------------------------------------------------------
# The new tile's LEF abstract equals release 1.1's but for its header; each
# port arc of its Liberty views at SS and FF is no worse than release
# 1.1's by more than 2 ps; its clock latency and skew, and the clock
# arrival at its port registers and port clock gates, stay within their
# limits of release 1.1's at SS and FF.
R13_CHECKS = build/checks_1_3

# $(call r13_arrivals,ROOT,BUILD,CORNER)
r13_arrivals = cd $(1) && CORNER=$(3) ARRIVALS_OUT=$(CURDIR)/$(R13_CHECKS)/arrivals/$(notdir $(2))_$(3).txt \
               $(call pnr_script,mpic_tile,scripts/port_clock_arrivals.tcl,$(CURDIR)/$(R13_CHECKS)/arrivals/$(notdir $(2))_$(3).log)

.PHONY: check-tile-1-3-abstract check-tile-1-3-arcs check-tile-1-3-clock tile-1-3-checks
check-tile-1-3-abstract: | $(R13_LP_TILE)/views/mpic_tile_SS.lib $(ECO_TILE)/views/mpic_tile_SS.lib
	@$(call check_run,$(R13_CHECKS)/abstract/check.log,sh scripts/check_same_abstract.sh $(ECO_TILE)/views/mpic_tile.lef $(R13_LP_TILE)/views/mpic_tile.lef)

check-tile-1-3-arcs: | $(R13_LP_TILE)/views/mpic_tile_SS.lib $(ECO_TILE)/views/mpic_tile_SS.lib
	@failed=0; for corner in SS FF; do \
	  ( $(call check_run,$(R13_CHECKS)/arcs/$$corner.log,python3 scripts/check_port_arcs.py \
	    $(ECO_TILE)/views/mpic_tile_$$corner.lib $(R13_LP_TILE)/views/mpic_tile_$$corner.lib) ) || failed=1; \
	done; exit $$failed

check-tile-1-3-clock: | $(R13_LP_TILE)/final/mpic_tile.odb $(ECO_TILE)/final/mpic_tile.odb $(ECO_TILE_ROOT)/.links $(R13_LP_TILE_ROOT)/.links
	@mkdir -p $(R13_CHECKS)/arrivals
	@failed=0; for corner in SS FF; do \
	  ( $(call r13_arrivals,$(ECO_TILE_ROOT),$(ECO_TILE),$$corner) ) || failed=1; \
	  ( $(call r13_arrivals,$(R13_LP_TILE_ROOT),$(R13_LP_TILE),$$corner) ) || failed=1; \
	  ( $(call check_run,$(R13_CHECKS)/arrivals/$$corner.log,python3 scripts/check_clock_arrivals.py \
	    $(R13_CHECKS)/arrivals/mpic_tile_eco_$$corner.txt $(R13_CHECKS)/arrivals/mpic_tile_1_3_lp_$$corner.txt) ) || failed=1; \
	done; exit $$failed

tile-1-3-checks:
	@failed=0; for check in check-tile-1-3-abstract check-tile-1-3-arcs check-tile-1-3-clock; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "tile-1-3-checks: $$failed of 3 checks failed"; exit 1; fi

# Each check must refuse a bad input: a view with one output arc 3 ps
# later, an abstract with one pin moved, and arrivals with one port
# register 3 ps late
.PHONY: test-tile-1-3-checks
test-tile-1-3-checks: | $(ECO_TILE)/views/mpic_tile_SS.lib
	@mkdir -p $(R13_CHECKS)/bad
	@python3 tests/cases/tile_1_3_checks/slower_output.py $(ECO_TILE)/views/mpic_tile_SS.lib $(R13_CHECKS)/bad/slower.lib
	@$(call check_refuses,$(R13_CHECKS)/bad/arcs.log,python3 scripts/check_port_arcs.py $(ECO_TILE)/views/mpic_tile_SS.lib \
	  $(R13_CHECKS)/bad/slower.lib,groups worse than 2.0 ps)
	@sed '0,/RECT  31.584 121.416/s//RECT  31.632 121.416/' $(ECO_TILE)/views/mpic_tile.lef > $(R13_CHECKS)/bad/moved.lef
	@$(call check_refuses,$(R13_CHECKS)/bad/abstract.log,sh scripts/check_same_abstract.sh $(ECO_TILE)/views/mpic_tile.lef \
	  $(R13_CHECKS)/bad/moved.lef,differs from)
	@$(call check_refuses,$(R13_CHECKS)/bad/clock.log,python3 scripts/check_clock_arrivals.py \
	  tests/cases/tile_1_3_checks/arrivals_good.txt tests/cases/tile_1_3_checks/arrivals_late.txt,clock figures beyond)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: tile-1-3-synth tile-1-3-place tile-1-3-cts tile-1-3-global-route tile-1-3-routed tile-1-3 tile-1-3-gds tile-1-3-views
tile-1-3-synth:        $(R13_TILE)/synth/mpic_tile.v
tile-1-3-place:        $(R13_TILE)/detail_place/mpic_tile.odb
tile-1-3-cts:          $(R13_TILE)/cts/mpic_tile.odb
tile-1-3-global-route: $(R13_TILE)/global_route/mpic_tile.odb
tile-1-3-routed:       $(R13_TILE)/final/mpic_tile.odb
tile-1-3:              $(R13_LP_TILE)/final/mpic_tile.odb
tile-1-3-gds:          $(R13_LP_TILE)/final/mpic_tile.gds
tile-1-3-views:        $(R13_LP_TILE)/views/mpic_tile_SS.lib

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
# The top is release 1.2's: its netlist, placement, wires and own cells,
# with release 1.3's tile views and GDS behind its sixteen instances and
# its GDS merged again, and the threshold steps below. Its views are
# written again from the new tile's.
R13_TOP       = build/mpic_top_1_3
R13_TOP_ROOT  = build/r13/top
R13_TOP_FILES = mpic_top.odb mpic_top.def mpic_top.v mpic_top.spef mpic_top.sdc

$(R13_TOP_ROOT)/.links:
	mkdir -p $(R13_TOP_ROOT)/build $(R13_LP_TILE) $(R13_TOP)
	for folder in flow constraints scripts tools; do ln -sfn $(CURDIR)/$$folder $(R13_TOP_ROOT)/$$folder; done
	ln -sfn $(CURDIR)/$(R13_LP_TILE) $(R13_TOP_ROOT)/build/mpic_tile
	ln -sfn $(CURDIR)/$(R13_TOP) $(R13_TOP_ROOT)/build/mpic_top
	@touch $@

# Where a top path into or out of the new tile misses setup at SS, a top
# cell on it steps back down a threshold in place (flow/lib/top_downstep.tcl),
# timed with the sign-off's extraction of the top's wires and the flow's;
# the steps are listed in downsteps.tsv
R13_DOWNSTEP_MARGIN = 2

$(R13_TOP)/final/inputs.sha: $(LP_TOP)/final/inputs.sha $(R13_LP_TILE)/views/inputs.sha $(LP_TOP_RC)/parasitics/SS.spef \
                             flow/lib/top_downstep.tcl flow/lib/common.tcl constraints/mpic_top_func.sdc FORCE
	$(hash_inputs)

$(R13_TOP)/final/mpic_top.odb: $(R13_TOP)/final/inputs.sha | $(LP_TOP)/final/mpic_top.odb $(R13_LP_TILE)/views/mpic_tile_SS.lib \
                               $(R13_TOP_ROOT)/.links
	@mkdir -p $(@D)
	cp $(addprefix $(LP_TOP)/final/,$(R13_TOP_FILES)) $(@D)
	cd $(R13_TOP_ROOT) && DOWNSTEP_MARGIN=$(R13_DOWNSTEP_MARGIN) DOWNSTEP_SPEF_SIGNOFF=$(CURDIR)/$(LP_TOP_RC)/parasitics/SS.spef \
	  DOWNSTEP_OUT=$(CURDIR)/$(R13_TOP)/final/downsteps.tsv \
	  $(call pnr_script,mpic_top,flow/lib/top_downstep.tcl,$(CURDIR)/$(R13_TOP)/final/downstep.log) \
	  || { tail -5 $(CURDIR)/$(R13_TOP)/final/downstep.log; exit 1; }

$(R13_TOP)/final/mpic_top.gds: $(R13_TOP)/final/inputs.sha flow/lib/gds.py $(R13_LP_TILE)/final/mpic_tile.gds \
                               | $(R13_TOP)/final/mpic_top.odb $(R13_LP_TILE)/views/mpic_tile_SS.lib $(R13_TOP_ROOT)/.links
	cd $(R13_TOP_ROOT) && $(PYTHON_EXE) flow/lib/gds.py mpic_top build/mpic_top/final/mpic_top.def \
	  build/mpic_top/final/mpic_top.gds build/mpic_tile/final/mpic_tile.gds > build/mpic_top/final/gds.log 2>&1

$(R13_TOP)/views/inputs.sha: $(R13_TOP)/final/inputs.sha $(R13_LP_TILE)/views/inputs.sha flow/lib/views.tcl FORCE
	$(hash_inputs)

$(R13_TOP)/views/mpic_top_SS.lib: $(R13_TOP)/views/inputs.sha | $(R13_TOP)/final/mpic_top.odb \
                                  $(R13_LP_TILE)/views/mpic_tile_SS.lib $(R13_TOP_ROOT)/.links
	@mkdir -p $(@D)
	cd $(R13_TOP_ROOT) && for corner in FF TT SS; do \
	  CORNER=$$corner VIEW_STAGE=final $(call pnr_script,mpic_top,flow/lib/views.tcl,build/mpic_top/views/views_$$corner.log) || exit 1; \
	done

.PHONY: top-1-3-gds top-1-3-views release-1-3
top-1-3-gds:   $(R13_TOP)/final/mpic_top.gds
top-1-3-views: $(R13_TOP)/views/mpic_top_SS.lib
release-1-3:   tile-1-3-gds tile-1-3-views top-1-3-gds top-1-3-views
