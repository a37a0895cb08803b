# ===========================================================================
# release_2_0.mk         release 2.0: the six-lane derivative
# ===========================================================================
# Release 2.0 is release 1.1's RTL (release 1.0's with the nearer-return
# patch) elaborated with six MAC lanes (plan, section 12). Its sources are
# a copy of rtl/ and tb/ with both patches applied; rtl/, tb/ and the
# releases 1.0 to 1.3 stay as they are. Its levels have settings of their
# own (flow/mpic_tile_2_0, flow/mpic_top_2_0) and run the shared stage
# scripts from folders whose build/mpic_tile and build/mpic_top lead to
# release 2.0's outputs.

R20_PATCH = eco/six_lanes.patch
R20_SRC   = build/r20/src

R20_TILE_RTL = $(patsubst rtl/%,$(R20_SRC)/rtl/%,$(TILE_RTL))
R20_TOP_RTL  = $(patsubst rtl/%,$(R20_SRC)/rtl/%,$(TOP_RTL))

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
$(R20_SRC)/inputs.sha: $(ECO_PATCH) $(R20_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv) FORCE
	$(hash_inputs)

$(R20_SRC)/.patched: $(R20_SRC)/inputs.sha
	rm -rf $(R20_SRC)/rtl $(R20_SRC)/tb
	cp -r rtl tb $(R20_SRC)
	patch -p1 -s -d $(R20_SRC) < $(ECO_PATCH)
	patch -p1 -s -d $(R20_SRC) < $(R20_PATCH)
	@touch $@

.PHONY: r20-src
r20-src: $(R20_SRC)/.patched

# ---------------------------------------------------------------------------
# The locked bench in the four-state simulator
# ---------------------------------------------------------------------------
# Every run of the bench (the plusargs of the design description) on the
# derivative's RTL, four at a time. A run passes only with status 0 and
# the bench's own verdict BENCH PASS, alone, in its log: the watchdog
# ends a run with BENCH FAIL and status 0.
R20_BENCH_DIR = build/r20/bench_four_state
R20_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("designs/mpic_top_2_0.json"))["bench"]["plusargs"]))')

.PHONY: r20-bench-four-state
r20-bench-four-state: $(R20_SRC)/.patched
	@mkdir -p $(R20_BENCH_DIR)
	@printf '%s\n' $(call rtl_files,mpic_top_2_0) $(R20_SRC)/tb/cells/ICGx1_ASAP7_75t_L.sv \
	  $(R20_SRC)/tb/mpic_model_pkg.sv $(R20_SRC)/tb/mpic_tb.sv > $(R20_BENCH_DIR)/files.f
	@start=$$(date +%s); \
	printf '%s\n' $(R20_BENCH_RUNS) | xargs -P 4 -I RUN sh -c \
	  'args=$$(echo RUN | tr , " "); log=$(R20_BENCH_DIR)/$$(echo RUN | tr ,= __).log; \
	   s=$$(date +%s); if $(CHECK_SIM) -f $(R20_BENCH_DIR)/files.f --top mpic_tb $$args > $$log 2>&1 \
	      && [ "$$(grep -E "^BENCH (PASS|FAIL)" $$log)" = "BENCH PASS" ]; \
	   then echo "pass $$args ($$(( $$(date +%s) - s )) s): $$(grep -h "^FIGURE" $$log | cut -d" " -f2- | tr "\n" " ")"; else echo "FAIL $$args ($$log)"; fi' \
	  | sort > $(R20_BENCH_DIR)/summary.txt; \
	cat $(R20_BENCH_DIR)/summary.txt; \
	runs=$$(wc -l < $(R20_BENCH_DIR)/summary.txt); bad=$$(grep -c '^FAIL' $(R20_BENCH_DIR)/summary.txt); \
	if [ "$$runs" -ne $(words $(R20_BENCH_RUNS)) ] || [ "$$bad" -ne 0 ]; then \
	  echo "FAIL: $$bad of $(words $(R20_BENCH_RUNS)) four-state bench runs failed or did not end ($$runs ended)"; exit 1; fi; \
	echo "PASS: $(words $(R20_BENCH_RUNS)) four-state bench runs on release 2.0's RTL, $$(( $$(date +%s) - start )) s"

# A run cut short by a 500 ns time-out must fail the check
R20_BENCH_BAD = R20_BENCH_DIR=build/r20/bench_four_state_bad R20_BENCH_RUNS=+test=workload$(comma)+seed=1$(comma)+timeout_ns=500
comma := ,

.PHONY: test-r20-bench-four-state
test-r20-bench-four-state:
	@$(call check_refuses,build/r20/bench_four_state_bad.log,$(MAKE) --no-print-directory r20-bench-four-state $(R20_BENCH_BAD),1 of 1 four-state bench runs failed)

# ---------------------------------------------------------------------------
# Run folders
# ---------------------------------------------------------------------------
# In each, flow/mpic_tile and flow/mpic_top hold release 2.0's settings,
# flow/mpic_tile_1_1 and flow/mpic_top_1_0 release 1.0's (which release
# 1.1 kept) and flow/mpic_tile_1_3 release 1.3's; build/mpic_tile and
# build/mpic_top lead to release 2.0's outputs.
R20_TILE         = build/mpic_tile_2_0
R20_LP_TILE      = build/mpic_tile_2_0_lp
R20_TOP          = build/mpic_top_2_0
R20_LP_TOP       = build/mpic_top_2_0_lp
R20_TILE_ROOT    = build/r20/tile
R20_LP_TILE_ROOT = build/r20/tile_lp
R20_TOP_ROOT     = build/r20/top
R20_LP_TOP_ROOT  = build/r20/top_lp

# $(call r20_links,ROOT,TILE_BUILD,TOP_BUILD)
define r20_links
mkdir -p $(1)/build $(1)/flow $(2) $(3)
for folder in constraints scripts tools; do ln -sfn $(CURDIR)/$$folder $(1)/$$folder; done
ln -sfn $(CURDIR)/flow/lib $(1)/flow/lib
ln -sfn $(CURDIR)/flow/mpic_tile_2_0 $(1)/flow/mpic_tile
ln -sfn $(CURDIR)/flow/mpic_top_2_0 $(1)/flow/mpic_top
ln -sfn $(CURDIR)/flow/mpic_tile $(1)/flow/mpic_tile_1_1
ln -sfn $(CURDIR)/flow/mpic_top $(1)/flow/mpic_top_1_0
ln -sfn $(CURDIR)/flow/mpic_tile_1_3 $(1)/flow/mpic_tile_1_3
ln -sfn $(CURDIR)/$(2) $(1)/build/mpic_tile
ln -sfn $(CURDIR)/$(3) $(1)/build/mpic_top
touch $(1)/.links
endef

$(R20_TILE_ROOT)/.links:
	$(call r20_links,$(R20_TILE_ROOT),$(R20_TILE),$(R20_TOP))

$(R20_LP_TILE_ROOT)/.links:
	$(call r20_links,$(R20_LP_TILE_ROOT),$(R20_LP_TILE),$(R20_LP_TOP))

$(R20_TOP_ROOT)/.links:
	$(call r20_links,$(R20_TOP_ROOT),$(R20_LP_TILE),$(R20_TOP))

$(R20_LP_TOP_ROOT)/.links:
	$(call r20_links,$(R20_LP_TOP_ROOT),$(R20_LP_TILE),$(R20_LP_TOP))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Both levels at SS with their functional constraints and release 1.3's
# leakage price (plan, section 12; release 1.3 record, section 3)
R20_LEAK_PRICE = $(R13_LEAK_PRICE)

# The tile's synthesis price of SLVT. On the tile of the build of ef041e2
# (price 1, flops RVT, chain ends SLVT), 798 of its 802 SLVT cells came
# from synthesis and leaked 49.6 uW of 204.3 uW at SS (62 nW a cell), and
# no layout repair stepped a cell to SLVT; the swap stage kept them under
# its 15 ps floor. Synthesis trials of the tile by price (area in um2,
# SLVT cells, worst slack in ps by ideal clocks before any repair):
#   0.9 4,031.4 624 -89.2    0.95 3,994.0 867 -82.7   1 4,041.0 1,223 -75.4
#   1.02 4,044.9 769 -118.9  1.05 4,025.9 803 -90.6   1.08 4,035.3 1,261 -87.7
#   1.1 4,068.3 1,072 -74.0  1.12 4,049.0 1,237 -85.7 1.15 4,028.9 1,342 -76.4
#   1.18 4,083.5 1,063 -103.2 1.2 4,039.8 1,361 -66.4 1.25 4,120.0 864 -91.4
#   1.3 4,084.6 851 -81.4    1.35 4,118.2 830 -92.9   1.4 4,090.7 1,054 -71.7
#   1.5 4,143.4 937 -81.8    1.6 4,105.0 796 -92.7    2 4,129.2 1,000 -93.9
#   4 4,324.5 538 -88.4
# The count does not follow the price. The core is fixed at 7,322 um2,
# and the floorplan check holds the scan-swapped cells within one point of
# 58%: price 1 gave 58.8%, so synthesis may add about 15 um2. Layouts:
# price 1.3 (build of 8e83e61) reached 59.4% at the scan swap and failed
# that check, though its routed tile had 515 SLVT cells against 802;
# price 1.05 (build of 87cb3ce) missed setup by 18.4 ps after the tree
# and its repair took 586 SLVT cells. Price 0.95 has the least area
# (58.1% expected) with 356 fewer SLVT cells than price 1, and a worst
# slack before repair (-82.7 ps) next to that of price 1.3 (-81.4 ps),
# whose layout needed no SLVT repair.
# The price is kept in flow/mpic_tile_2_0/synth_leak_price, which
# synthesis's inputs hash.
R20_TILE_LEAK_PRICE = $(strip $(file < flow/mpic_tile_2_0/synth_leak_price))

# The tile's synthesis maps every flop to RVT, and its layout repairs
# keep them there (flow/mpic_tile_2_0/setup.tcl). Read by class on the
# tile built with its top's loads (sign-off power at SS), 754 LVT flops
# leaked 40.3 uW of 207.5 uW, 53 nW each against 4 nW for an RVT flop;
# 361 came from synthesis and the rest from the setup repairs. A trial
# that barred SLVT from synthesis instead grew the netlist by 16% (4,619
# um2), past the floorplan's 58% and the 70% utilisation bound.
# The list is kept in flow/mpic_tile_2_0/synth_dont_use, which synthesis's
# inputs hash.
R20_TILE_SYNTH_DONT_USE = $(strip $(file < flow/mpic_tile_2_0/synth_dont_use))
R20_TILE_SDC   = constraints/mpic_tile_2_0_func.sdc constraints/mpic_tile_func.sdc constraints/mpic_tile_2_0/loads.sdc

$(R20_TILE)/synth/inputs.sha: $(R20_SRC)/inputs.sha $(R20_TILE_SDC) flow/mpic_tile_2_0/synth_dont_use flow/mpic_tile_2_0/synth_leak_price \
                              tools/synth.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(R20_TILE)/synth/mpic_tile.v: $(R20_TILE)/synth/inputs.sha | $(R20_SRC)/.patched
	@mkdir -p $(@D)
	SYNTH_LEAK_PRICE=$(R20_TILE_LEAK_PRICE) SYNTH_DONT_USE="$(R20_TILE_SYNTH_DONT_USE)" \
	  $(call synthesize,mpic_tile,$(@D),constraints/mpic_tile_2_0_func.sdc,-,$(R20_TILE_RTL))

# ---------------------------------------------------------------------------
# Tile layout stages
# ---------------------------------------------------------------------------
R20_TILE_SETTINGS = flow/mpic_tile_2_0/setup.tcl flow/mpic_tile_2_0/floorplan.tcl flow/mpic_tile_2_0/clock.tcl \
                    flow/mpic_tile_1_3/setup.tcl flow/mpic_tile/setup.tcl flow/mpic_tile/floorplan.tcl \
                    flow/mpic_tile/clock.tcl

# $(call r20_stage,DESIGN,BUILD,ROOT,SETTINGS,SDC,STAGE,STAGE_BEFORE,ITS_DATABASE)
define r20_stage
$(2)/$(6)/inputs.sha: $(2)/$(7)/inputs.sha flow/lib/common.tcl flow/lib/$(6).tcl $(wildcard flow/lib/$(6)_*.tcl) \
                      $(4) $(5) tools/tools.mk $(wildcard tools/hooks/*.tcl) FORCE
	$$(hash_inputs)

$(2)/$(6)/$(1).odb: $(2)/$(6)/inputs.sha | $(8) $(3)/.links
	@mkdir -p $$(@D)
	cd $(3) && $$(call pnr_stage,$(1),$(6))
endef

# $(call r20_level,DESIGN,BUILD,ROOT,SETTINGS,SDC)
define r20_level
$(call r20_stage,$(1),$(2),$(3),$(4),$(5),floorplan,synth,$(2)/synth/$(1).v)
$(call r20_stage,$(1),$(2),$(3),$(4),$(5),scan_swap,floorplan,$(2)/floorplan/$(1).odb)
$(call r20_stage,$(1),$(2),$(3),$(4),$(5),power,scan_swap,$(2)/scan_swap/$(1).odb)
$(call r20_stage,$(1),$(2),$(3),$(4),$(5),global_place,power,$(2)/power/$(1).odb)
$(call r20_stage,$(1),$(2),$(3),$(4),$(5),scan_stitch,global_place,$(2)/global_place/$(1).odb)
$(call r20_stage,$(1),$(2),$(3),$(4),$(5),detail_place,scan_stitch,$(2)/scan_stitch/$(1).odb)
$(call r20_stage,$(1),$(2),$(3),$(4),$(5),cts,detail_place,$(2)/detail_place/$(1).odb)
$(call r20_stage,$(1),$(2),$(3),$(4),$(5),global_route,cts,$(2)/cts/$(1).odb)
$(call r20_stage,$(1),$(2),$(3),$(4),$(5),detail_route,global_route,$(2)/global_route/$(1).odb)
$(call r20_stage,$(1),$(2),$(3),$(4),$(5),eco,detail_route,$(2)/detail_route/$(1).odb)
$(call r20_stage,$(1),$(2),$(3),$(4),$(5),final,eco,$(2)/eco/$(1).odb)
endef

$(eval $(call r20_level,mpic_tile,$(R20_TILE),$(R20_TILE_ROOT),$(R20_TILE_SETTINGS),$(R20_TILE_SDC)))

$(R20_TILE)/final/mpic_tile.gds: $(R20_TILE)/final/inputs.sha flow/lib/gds.py | $(R20_TILE)/final/mpic_tile.odb
	cd $(R20_TILE_ROOT) && $(PYTHON_EXE) flow/lib/gds.py mpic_tile build/mpic_tile/final/mpic_tile.def \
	  build/mpic_tile/final/mpic_tile.gds > build/mpic_tile/final/gds.log 2>&1

.PHONY: tile-2-0-synth tile-2-0-place tile-2-0-route
tile-2-0-synth: $(R20_TILE)/synth/mpic_tile.v
tile-2-0-place: $(R20_TILE)/detail_place/mpic_tile.odb
tile-2-0-route: $(R20_TILE)/final/mpic_tile.gds

# ---------------------------------------------------------------------------
# Tile swap stage, final, GDS and views
# ---------------------------------------------------------------------------
# Release 1.2's swap stage with its rules and exclusions (recover.tcl) on
# the routed tile and its parasitics as the sign-off extracts them; in the
# functional mode it also reads the output loads of the flow SDC
R20_PRE_RC = $(SIGNOFF_DIR)/mpic_tile_2_0_pre_rc

$(R20_PRE_RC)/parasitics/SS.spef: $(R20_TILE)/final/inputs.sha | $(R20_TILE)/final/mpic_tile.gds $(R20_SRC)/.patched
	@mkdir -p build/r20
	signoff run signoff/mpic_tile_2_0_pre.toml --only parasitics --out $(R20_PRE_RC) > build/r20/tile_pre_rc.log 2>&1 \
	  || { tail -20 build/r20/tile_pre_rc.log; exit 1; }
	@test -s $(R20_PRE_RC)/parasitics/FF.spef

$(R20_LP_TILE)/eco/inputs.sha: $(R20_TILE)/final/inputs.sha $(R20_PRE_RC)/parasitics/SS.spef $(RECOVER_SCRIPTS) \
                               $(R20_TILE_SETTINGS) flow/mpic_tile_2_0/recover.tcl flow/mpic_tile_1_3/recover.tcl \
                               flow/mpic_tile/recover.tcl flow/mpic_tile_2_0/recover_rounds.mk flow/mpic_tile_2_0/setup_eco.tcl \
                               $(R20_TILE_SDC) constraints/mpic_tile_shift.sdc FORCE
	$(hash_inputs)

include flow/mpic_tile_2_0/recover_rounds.mk

$(R20_LP_TILE)/eco/mpic_tile.odb: $(R20_LP_TILE)/eco/inputs.sha | $(R20_TILE)/final/mpic_tile.odb $(LP_TABLE) $(R20_LP_TILE_ROOT)/.links
	@rm -rf $(R20_LP_TILE)/recover && mkdir -p $(R20_LP_TILE)/recover
	export RECOVER_SDC_EXTRA="constraints/mpic_tile_2_0/loads.sdc"; \
	$(call r20_recover_rounds,mpic_tile,$(R20_LP_TILE),$(R20_LP_TILE_ROOT),$(R20_TILE),$(R20_PRE_RC))
	cd $(R20_LP_TILE_ROOT) && $(call pnr_script,mpic_tile,flow/mpic_tile/setup_eco.tcl,$(CURDIR)/$(R20_LP_TILE)/eco/setup_eco.log) \
	  || { grep -E "Error|error" $(CURDIR)/$(R20_LP_TILE)/eco/setup_eco.log | tail -5; exit 1; }
	@grep "^setup ECO" $(R20_LP_TILE)/eco/setup_eco.log

# $(call r20_after_swap,DESIGN,BUILD,ROOT,SETTINGS,MORE_GDS,VIEW_INPUTS)
define r20_after_swap
$(2)/final/inputs.sha: $(2)/eco/inputs.sha flow/lib/final.tcl flow/lib/common.tcl $(4) \
                       tools/tools.mk $(wildcard tools/hooks/*.tcl) FORCE
	$$(hash_inputs)

$(2)/final/$(1).odb: $(2)/final/inputs.sha | $(2)/eco/$(1).odb
	cd $(3) && $$(call pnr_stage,$(1),final)

$(2)/final/$(1).gds: $(2)/final/inputs.sha flow/lib/gds.py $(5) | $(2)/final/$(1).odb
	cd $(3) && $(PYTHON_EXE) flow/lib/gds.py $(1) build/$(1)/final/$(1).def \
	  build/$(1)/final/$(1).gds $(if $(5),build/mpic_tile/final/mpic_tile.gds) > build/$(1)/final/gds.log 2>&1

$(2)/views/inputs.sha: $(2)/final/inputs.sha $(6) flow/lib/views.tcl FORCE
	$$(hash_inputs)

$(2)/views/$(1)_SS.lib: $(2)/views/inputs.sha | $(2)/final/$(1).odb
	@mkdir -p $$(@D)
	cd $(3) && for corner in FF TT SS; do \
	  CORNER=$$$$corner VIEW_STAGE=final $$(call pnr_script,$(1),flow/lib/views.tcl,build/$(1)/views/views_$$$$corner.log) || exit 1; \
	done
endef

$(eval $(call r20_after_swap,mpic_tile,$(R20_LP_TILE),$(R20_LP_TILE_ROOT),$(R20_TILE_SETTINGS),,))

# ---------------------------------------------------------------------------
# Top synthesis and layout stages
# ---------------------------------------------------------------------------
# The top's own RTL at six lanes (its sequencer's program follows the lane
# count), against the new tile's slow view
R20_TOP_SETTINGS = flow/mpic_top_2_0/setup.tcl flow/mpic_top_2_0/floorplan.tcl flow/mpic_top_2_0/clock.tcl \
                   flow/mpic_top/setup.tcl flow/mpic_top/floorplan.tcl flow/mpic_top/clock.tcl
R20_TOP_SDC      = constraints/mpic_top_func.sdc

$(R20_TOP)/synth/inputs.sha: $(R20_SRC)/inputs.sha $(R20_TOP_SDC) tools/synth.tcl tools/tools.mk $(R20_LP_TILE)/views/inputs.sha FORCE
	$(hash_inputs)

$(R20_TOP)/synth/mpic_top.v: $(R20_TOP)/synth/inputs.sha | $(R20_SRC)/.patched $(R20_LP_TILE)/views/mpic_tile_SS.lib
	@mkdir -p $(@D)
	SYNTH_LEAK_PRICE=$(R20_LEAK_PRICE) \
	  $(call synthesize,mpic_top,$(@D),constraints/mpic_top_func.sdc,$(R20_LP_TILE)/views/mpic_tile_SS.lib,$(R20_TOP_RTL))

# Every top stage reads the tile's views
$(R20_TOP)/floorplan/inputs.sha: $(R20_LP_TILE)/views/inputs.sha

$(eval $(call r20_level,mpic_top,$(R20_TOP),$(R20_TOP_ROOT),$(R20_TOP_SETTINGS),$(R20_TOP_SDC)))

$(R20_TOP)/final/mpic_top.gds: $(R20_TOP)/final/inputs.sha flow/lib/gds.py $(R20_LP_TILE)/final/mpic_tile.gds \
                               | $(R20_TOP)/final/mpic_top.odb
	cd $(R20_TOP_ROOT) && $(PYTHON_EXE) flow/lib/gds.py mpic_top build/mpic_top/final/mpic_top.def \
	  build/mpic_top/final/mpic_top.gds build/mpic_tile/final/mpic_tile.gds > build/mpic_top/final/gds.log 2>&1

# ---------------------------------------------------------------------------
# Top swap stage, final, GDS and views
# ---------------------------------------------------------------------------
R20_TOP_PRE_RC = $(SIGNOFF_DIR)/mpic_top_2_0_pre_rc

$(R20_TOP_PRE_RC)/parasitics/SS.spef: $(R20_TOP)/final/inputs.sha | $(R20_TOP)/final/mpic_top.gds $(R20_SRC)/.patched
	@mkdir -p build/r20
	signoff run signoff/mpic_top_2_0_pre.toml --only parasitics --out $(R20_TOP_PRE_RC) > build/r20/top_pre_rc.log 2>&1 \
	  || { tail -20 build/r20/top_pre_rc.log; exit 1; }
	@test -s $(R20_TOP_PRE_RC)/parasitics/FF.spef

$(R20_LP_TOP)/eco/inputs.sha: $(R20_TOP)/final/inputs.sha $(R20_TOP_PRE_RC)/parasitics/SS.spef $(R20_LP_TILE)/views/inputs.sha \
                              $(RECOVER_SCRIPTS) $(R20_TOP_SETTINGS) flow/mpic_top_2_0/recover.tcl flow/mpic_top/recover.tcl \
                              $(R20_TOP_SDC) constraints/mpic_top_shift.sdc flow/mpic_top_2_0/port_eco.tcl FORCE
	$(hash_inputs)

$(R20_LP_TOP)/eco/mpic_top.odb: $(R20_LP_TOP)/eco/inputs.sha | $(R20_TOP)/final/mpic_top.odb $(R20_LP_TILE)/views/mpic_tile_SS.lib \
                                $(LP_TABLE) $(R20_LP_TOP_ROOT)/.links
	@rm -rf $(R20_LP_TOP)/recover && mkdir -p $(R20_LP_TOP)/recover
	$(call recover_stage,mpic_top,$(R20_LP_TOP),$(R20_LP_TOP_ROOT),$(R20_TOP),$(R20_TOP_PRE_RC))
	cd $(R20_LP_TOP_ROOT) && $(call pnr_script,mpic_top,flow/mpic_top/port_eco.tcl,$(CURDIR)/$(R20_LP_TOP)/eco/port_eco.log) \
	  || { grep -E "Error|error" $(CURDIR)/$(R20_LP_TOP)/eco/port_eco.log | tail -5; exit 1; }
	@grep "^port ECO" $(R20_LP_TOP)/eco/port_eco.log

$(eval $(call r20_after_swap,mpic_top,$(R20_LP_TOP),$(R20_LP_TOP_ROOT),$(R20_TOP_SETTINGS),$(R20_LP_TILE)/final/mpic_tile.gds,$(R20_LP_TILE)/views/inputs.sha))

.PHONY: tile-2-0-gds tile-2-0-views top-2-0-synth top-2-0-place top-2-0-gds top-2-0-views release-2-0
tile-2-0-gds:   $(R20_LP_TILE)/final/mpic_tile.gds
tile-2-0-views: $(R20_LP_TILE)/views/mpic_tile_SS.lib
top-2-0-synth:  $(R20_TOP)/synth/mpic_top.v
top-2-0-place:  $(R20_TOP)/detail_place/mpic_top.odb
top-2-0-gds:    $(R20_LP_TOP)/final/mpic_top.gds
top-2-0-views:  $(R20_LP_TOP)/views/mpic_top_SS.lib
release-2-0:    tile-2-0-gds tile-2-0-views top-2-0-gds top-2-0-views

# ---------------------------------------------------------------------------
# Floorplan check (design review, D1)
# ---------------------------------------------------------------------------
# The tile at 58% within one point after the scan swap, its ratio of height
# to width, pins, channels and aspect of the top, each in its run folder
.PHONY: check-floorplan-2-0 check-floorplan-tile-2-0
check-floorplan-tile-2-0: | $(R20_TILE)/detail_place/mpic_tile.odb
	cd $(R20_TILE_ROOT) && $(call check_floorplan,mpic_tile,scan_swap)
	cd $(R20_TILE_ROOT) && $(call check_floorplan,mpic_tile,detail_place)
	@grep -h "^floorplan check" $(R20_TILE)/scan_swap/check_floorplan.log $(R20_TILE)/detail_place/check_floorplan.log

check-floorplan-2-0: check-floorplan-tile-2-0 | $(R20_TOP)/detail_place/mpic_top.odb
	cd $(R20_TOP_ROOT) && $(call check_floorplan,mpic_top,detail_place)
	@grep -h "^floorplan check" $(R20_TOP)/detail_place/check_floorplan.log

# The check must refuse the tile with its result pin moved to the east edge
.PHONY: test-check-floorplan-2-0
test-check-floorplan-2-0: | $(R20_TILE)/detail_place/mpic_tile.odb
	@if cd $(R20_TILE_ROOT) && DESIGN=mpic_tile CHECK_STAGE=detail_place CHECK_EDIT=$(CURDIR)/tests/cases/check_floorplan/tile_pin_on_east_edge.tcl \
	    $(PNR) scripts/check_floorplan.tcl > build/mpic_tile/detail_place/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep -q "FAIL: pin res_data\[0\] on the east edge, wanted north" $(R20_TILE)/detail_place/check_floorplan_bad.log
	@echo "check_floorplan refused tests/cases/check_floorplan/tile_pin_on_east_edge.tcl on release 2.0's tile as it should"

# ---------------------------------------------------------------------------
# Equivalence of the stitched tile
# ---------------------------------------------------------------------------
# The tile through global placement and scan stitching, proved equal to
# release 2.0's RTL
.PHONY: tile-2-0-equivalence
tile-2-0-equivalence: | $(R20_TILE)/scan_stitch/mpic_tile.odb
	cd $(R20_TILE_ROOT) && sh tools/equivalence.sh mpic_tile scan_stitch $(addprefix $(CURDIR)/,$(R20_TILE_RTL))

# ---------------------------------------------------------------------------
# Bump sites of the derivative's top
# ---------------------------------------------------------------------------
# signoff/mpic_top_2_0.bumps.toml is generated from the routed top's M9
# straps and committed, as release 1.0's is
.PHONY: bump-sources-2-0
bump-sources-2-0: | $(R20_LP_TOP)/final/mpic_top.odb
	python3 scripts/bump_sources.py $(R20_LP_TOP)/final/mpic_top.def signoff/mpic_top_2_0.bumps.toml

# ---------------------------------------------------------------------------
# Project checks, hand-off and sign-off of release 2.0
# ---------------------------------------------------------------------------
# The checks of every release on release 2.0's folders, with the chains of
# its own stitch reports; logs under build/checks_2_0
R20_LEVELS = TILE_BUILD=$(R20_LP_TILE) TOP_BUILD=$(R20_LP_TOP) TOP_DESIGN=mpic_top_2_0 \
             TILE_CHAINS=$(R20_TILE)/scan_stitch/chains.rpt TOP_CHAINS=$(R20_TOP)/scan_stitch/chains.rpt \
             CHECKS_DIR=build/checks_2_0 HANDOFF_ROOT=build/handoff_2_0 \
             HANDOFF_RELEASE=2.0 HANDOFF_BASE=1.1 HANDOFF_PATCH=$(R20_PATCH) HANDOFF_TARGET=handoff-2.0

.PHONY: r20-checks r20-handoff r20-signoff-tile r20-signoff-top
r20-checks: r20-src
	$(MAKE) --no-print-directory -k checks $(R20_LEVELS) $(call routed_checks,$(R20_LP_TILE),$(R20_LP_TOP))

r20-handoff: r20-src
	$(MAKE) --no-print-directory handoff-levels $(R20_LEVELS)

# The top's check of levels reads the report of the tile's own run
r20-signoff-tile: r20-src tile-2-0-gds
	$(call signoff_run,mpic_tile_2_0)

r20-signoff-top: r20-src tile-2-0-views top-2-0-gds top-2-0-views
	$(call signoff_run,mpic_top_2_0)

.PHONY: handoff-2.0
handoff-2.0: r20-handoff

# ---------------------------------------------------------------------------
# The leakage price read on the placed tile (plan, section 12)
# ---------------------------------------------------------------------------
# Cells, leakage at SS and setup slack by threshold class on the placed
# tile, as release 1.3's record reads its trials, into
# runs/release_2_0_tile_placed_class.txt
R20_CLASS = runs/release_2_0_tile_placed_class.txt

.PHONY: r20-tile-class
r20-tile-class: | $(R20_TILE)/detail_place/mpic_tile.odb $(LP_TABLE) $(R20_TILE_ROOT)/.links
	@mkdir -p build/r20
	cd $(R20_TILE_ROOT) && CLASS_STAGE=detail_place CLASS_TABLE=$(CURDIR)/$(LP_TABLE) CLASS_OUT=$(CURDIR)/build/r20/tile_placed_class.txt \
	  $(call pnr_script,mpic_tile,scripts/slack_by_class.tcl,$(CURDIR)/build/r20/tile_placed_class.log)
	{ echo "# Generated by 'make r20-tile-class' (eco/release_2_0.mk, scripts/slack_by_class.tcl): do not edit."; \
	  cat build/r20/tile_placed_class.txt; } > $(R20_CLASS)

# ---------------------------------------------------------------------------
# Pictures of release 2.0's routed levels
# ---------------------------------------------------------------------------
runs/mpic_tile_2_0.png: | $(R20_LP_TILE)/final/mpic_tile.odb $(R20_LP_TILE_ROOT)/.links
	cd $(R20_LP_TILE_ROOT) && QT_QPA_PLATFORM=offscreen DESIGN=mpic_tile PICTURE_DEF=build/mpic_tile/final/mpic_tile.def \
	  PICTURE_PNG=$(CURDIR)/$@ openroad -no_splash -exit scripts/layout_picture.tcl > build/mpic_tile/final/picture.log 2>&1
	convert $@ -colors 64 PNG8:$@

runs/mpic_top_2_0.png: | $(R20_LP_TOP)/final/mpic_top.odb $(R20_LP_TOP_ROOT)/.links
	cd $(R20_LP_TOP_ROOT) && QT_QPA_PLATFORM=offscreen DESIGN=mpic_top PICTURE_DEF=build/mpic_top/final/mpic_top.def \
	  PICTURE_PNG=$(CURDIR)/$@ openroad -no_splash -exit scripts/layout_picture.tcl > build/mpic_top/final/picture.log 2>&1
	convert $@ -colors 64 PNG8:$@

.PHONY: r20-pictures
r20-pictures: runs/mpic_tile_2_0.png runs/mpic_top_2_0.png

# ---------------------------------------------------------------------------
# Output loads from the derivative's own top (design review, D4)
# ---------------------------------------------------------------------------
# constraints/mpic_tile_2_0/loads.sdc is generated and committed: each
# tile output's largest extracted load over the sixteen instances of
# release 2.0's routed top (before the top's swap stage, which changes no
# wire), by the flow's extraction and the sign-off's, raised by 10% for
# the top's next routing, and the 288 ps limit on the outputs' edge. The
# first pass took release 1.3's top; closure takes the top that has its
# final grid and clock tree. The collector's selection logic is placed
# freely, so a bit's wire changes from one routed top to the next (up to
# 14 fF between two of them): the top's repairs hold each tile output to
# this load (flow/mpic_top_2_0/setup.tcl).
R20_REF = build/r20/ref
R20_LOADS_MARGIN = 0.10

.PHONY: tile-2-0-loads
tile-2-0-loads: | $(R20_TOP)/final/mpic_top.odb $(R20_TOP_PRE_RC)/parasitics/SS.spef $(R20_TOP_ROOT)/.links
	@mkdir -p $(R20_REF)
	cd $(R20_TOP_ROOT) && LOADS_SPEF=build/mpic_top/final/mpic_top.spef LOADS_OUT=$(CURDIR)/$(R20_REF)/loads_2_0_flow.txt \
	  $(call pnr_script,mpic_top,scripts/tile_output_loads.tcl,$(CURDIR)/$(R20_REF)/loads_2_0_flow.log)
	cd $(R20_TOP_ROOT) && LOADS_SPEF=$(CURDIR)/$(R20_TOP_PRE_RC)/parasitics/SS.spef LOADS_OUT=$(CURDIR)/$(R20_REF)/loads_2_0_signoff.txt \
	  $(call pnr_script,mpic_top,scripts/tile_output_loads.tcl,$(CURDIR)/$(R20_REF)/loads_2_0_signoff.log)
	@mkdir -p constraints/mpic_tile_2_0
	LOADS_TITLE="loads.sdc   release 2.0's top loads on the outputs of release 2.0's tile" GENERATED_BY="make tile-2-0-loads" \
	  LOADS_MARGIN=$(R20_LOADS_MARGIN) \
	  python3 scripts/tile_1_3_constraints.py loads $(R20_REF)/loads_2_0_flow.txt $(R20_REF)/loads_2_0_signoff.txt \
	  constraints/mpic_tile_2_0/loads.sdc

# Each final load at the top at most the tile's constraint load: the
# routed top after its swap stage, by the flow's extraction and by the
# recording sign-off run's (design review, D4). The load is what the top
# puts on the output, its wire and the pins it drives (LOADS_EXTERNAL):
# the tile's view gives each output pin the capacitance of the tile's own
# wire to it, which the tile's set_load comes on top of. The build of
# a8d77f0 failed this check on scan_out[0] with that wire counted in
# (6.06 fF against 4.88), and the top's repair, which counts it too, put a
# buffer at the pin since the limit could not be met from the top's side.
R20_LOADS_FINAL = build/r20/loads_final

.PHONY: r20-loads-table test-r20-loads-table
r20-loads-table: | $(R20_LP_TOP)/final/mpic_top.odb $(SIGNOFF_DIR)/mpic_top_2_0/parasitics/SS.spef $(R20_LP_TOP_ROOT)/.links
	@mkdir -p $(R20_LOADS_FINAL)
	cd $(R20_LP_TOP_ROOT) && LOADS_EXTERNAL=1 LOADS_SPEF=build/mpic_top/final/mpic_top.spef LOADS_OUT=$(CURDIR)/$(R20_LOADS_FINAL)/flow.txt \
	  $(call pnr_script,mpic_top,scripts/tile_output_loads.tcl,$(CURDIR)/$(R20_LOADS_FINAL)/flow.log)
	cd $(R20_LP_TOP_ROOT) && LOADS_EXTERNAL=1 LOADS_SPEF=$(CURDIR)/$(SIGNOFF_DIR)/mpic_top_2_0/parasitics/SS.spef \
	  LOADS_OUT=$(CURDIR)/$(R20_LOADS_FINAL)/signoff.txt \
	  $(call pnr_script,mpic_top,scripts/tile_output_loads.tcl,$(CURDIR)/$(R20_LOADS_FINAL)/signoff.log)
	@python3 scripts/loads_table.py constraints/mpic_tile_2_0/loads.sdc $(R20_LOADS_FINAL)/flow.txt \
	  $(R20_LOADS_FINAL)/signoff.txt > $(R20_LOADS_FINAL)/table.txt; status=$$?; cat $(R20_LOADS_FINAL)/table.txt; exit $$status

# An output whose extracted load is above its constraint must fail
test-r20-loads-table:
	@$(call check_refuses,build/r20/loads_table_bad.log,python3 scripts/loads_table.py tests/cases/loads_table/loads.sdc \
	  tests/cases/loads_table/extracted.txt,1 of 2 outputs carry more)

# ---------------------------------------------------------------------------
# Tile port groups at the top and flat (design review, D6)
# ---------------------------------------------------------------------------
# Worst slack through each tile port group at the routed top (tiles as
# timing views, the recording run's parasitics) in both modes, setup at SS
# and hold at FF, beside the flat run's (make r20-checks) and the tile's
# shares; build/r20/port_table/table.txt
R20_PORT_TABLE = build/r20/port_table

.PHONY: r20-port-table
r20-port-table: | $(R20_LP_TOP)/final/mpic_top.odb $(SIGNOFF_DIR)/mpic_top_2_0/parasitics/SS.spef $(R20_LP_TOP_ROOT)/.links
	@mkdir -p $(R20_PORT_TABLE)
	@for run in func:SS func:FF shift:SS shift:FF; do mode=$${run%%:*}; corner=$${run#*:}; \
	  ( cd $(R20_LP_TOP_ROOT) && MODE=$$mode CORNER=$$corner TABLE_SPEF=$(CURDIR)/$(SIGNOFF_DIR)/mpic_top_2_0/parasitics/$$corner.spef \
	    $(call pnr_script,mpic_top,scripts/tile_port_table.tcl,$(CURDIR)/$(R20_PORT_TABLE)/top_$${mode}_$${corner}.log) ) \
	    || { tail -3 $(R20_PORT_TABLE)/top_$${mode}_$${corner}.log; exit 1; }; \
	done
	python3 scripts/port_table.py $(R20_PORT_TABLE) build/checks_2_0/flat_timing signoff/mpic_tile.budgets.toml \
	  > $(R20_PORT_TABLE)/table.txt; status=$$?; cat $(R20_PORT_TABLE)/table.txt; exit $$status

# Clock gates of the top whose enable an input port reaches: clock pin
# arrival, register arrival and slack at the enable (section 3 of the
# closure record); build/r20/port_gates.txt
.PHONY: r20-port-gates
r20-port-gates: | $(R20_LP_TOP)/final/mpic_top.odb $(SIGNOFF_DIR)/mpic_top_2_0/parasitics/SS.spef $(R20_LP_TOP_ROOT)/.links
	cd $(R20_LP_TOP_ROOT) && PORT_GATES_STAGE=final \
	  PORT_GATES_SPEF="SS=$(CURDIR)/$(SIGNOFF_DIR)/mpic_top_2_0/parasitics/SS.spef FF=$(CURDIR)/$(SIGNOFF_DIR)/mpic_top_2_0/parasitics/FF.spef" \
	  PORT_GATES_OUT=$(CURDIR)/build/r20/port_gates.txt \
	  $(call pnr_script,mpic_top,scripts/port_gates.tcl,$(CURDIR)/build/r20/port_gates.log)
	@cat build/r20/port_gates.txt
