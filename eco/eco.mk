# ===========================================================================
# eco.mk                 release 1.1 nearer-return ECO on release 1.0
# ===========================================================================

ECO_PATCH     = eco/nearer_return_first.patch
ECO_SRC       = build/eco/src
ECO_TILE      = build/mpic_tile_eco
ECO_TOP       = build/mpic_top_eco
ECO_TILE_ROOT = build/eco/tile
ECO_TOP_ROOT  = build/eco/top

ECO_TILE_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TILE_RTL))

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# rtl/ and tb/ stay those of release 1.0; the change is applied to a copy
$(ECO_SRC)/inputs.sha: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv) FORCE
	$(hash_inputs)

$(ECO_SRC)/.patched: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	@touch $@

# ---------------------------------------------------------------------------
# Nearer-return cases
# ---------------------------------------------------------------------------
# The directed run's case file is committed. The generator needs the
# patched model, so it runs on the patched copy of tb/.
NEARER_CASES = tests/cases/nearer_return

.PHONY: nearer-return-cases
nearer-return-cases: $(ECO_SRC)/.patched
	$(CHECK_SIM) $(ECO_SRC)/tb/mpic_model_pkg.sv $(NEARER_CASES)/generate_cases.sv --top generate_cases

# ---------------------------------------------------------------------------
# Run folders
# ---------------------------------------------------------------------------
# The ECO levels run the release's own stage scripts from folders whose
# build/mpic_tile and build/mpic_top lead to the ECO's outputs
$(ECO_TILE_ROOT)/.links:
	mkdir -p $(ECO_TILE_ROOT)/build $(ECO_TILE)
	for folder in flow constraints scripts tools; do ln -sfn $(CURDIR)/$$folder $(ECO_TILE_ROOT)/$$folder; done
	ln -sfn $(CURDIR)/$(ECO_TILE) $(ECO_TILE_ROOT)/build/mpic_tile
	@touch $@

$(ECO_TOP_ROOT)/.links:
	mkdir -p $(ECO_TOP_ROOT)/build $(ECO_TILE) $(ECO_TOP)
	for folder in flow constraints scripts tools; do ln -sfn $(CURDIR)/$$folder $(ECO_TOP_ROOT)/$$folder; done
	ln -sfn $(CURDIR)/$(ECO_TILE) $(ECO_TOP_ROOT)/build/mpic_tile
	ln -sfn $(CURDIR)/$(ECO_TOP) $(ECO_TOP_ROOT)/build/mpic_top
	@touch $@

# ---------------------------------------------------------------------------
# Tile synthesis
# ---------------------------------------------------------------------------
# The patched RTL as a whole, the netlist that the ECO tile is proved against
$(ECO_TILE)/synth/inputs.sha: $(ECO_SRC)/inputs.sha constraints/mpic_tile_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(ECO_TILE)/synth/mpic_tile.v: $(ECO_TILE)/synth/inputs.sha | $(ECO_SRC)/.patched
	$(call synthesize,mpic_tile,$(@D),constraints/mpic_tile_func.sdc,-,$(ECO_TILE_RTL))

# ---------------------------------------------------------------------------
# Result order selects
# ---------------------------------------------------------------------------
# The release's reset gates in front of the result register are traced,
# and the order rule is synthesized on their input nets
$(ECO_TILE)/eco_map/inputs.sha: build/mpic_tile/final/inputs.sha flow/lib/order_map.tcl flow/lib/common.tcl \
                                flow/mpic_tile/setup.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(ECO_TILE)/eco_map/result_order.v: $(ECO_TILE)/eco_map/inputs.sha | build/mpic_tile/final/mpic_tile.odb
	RELEASE_DB=build/mpic_tile/final/mpic_tile.odb ECO_MAP_DIR=$(@D) \
	  $(call pnr_script,mpic_tile,flow/lib/order_map.tcl,$(@D)/eco_map.log)

$(ECO_TILE)/eco_logic/inputs.sha: $(ECO_TILE)/eco_map/inputs.sha constraints/result_order.sdc tools/synth.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(ECO_TILE)/eco_logic/result_order.v: $(ECO_TILE)/eco_logic/inputs.sha | $(ECO_TILE)/eco_map/result_order.v
	$(call synthesize,result_order,$(@D),constraints/result_order.sdc,-,$(ECO_TILE)/eco_map/result_order.v)

# ---------------------------------------------------------------------------
# ECO stage
# ---------------------------------------------------------------------------
$(ECO_TILE)/eco/inputs.sha: $(ECO_TILE)/eco_logic/inputs.sha flow/lib/order_eco.tcl flow/lib/common.tcl \
                            flow/mpic_tile/setup.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl) FORCE
	$(hash_inputs)

$(ECO_TILE)/eco/mpic_tile.odb: $(ECO_TILE)/eco/inputs.sha | $(ECO_TILE)/eco_logic/result_order.v $(ECO_TILE_ROOT)/.links
	cd $(ECO_TILE_ROOT) && RELEASE_DB=$(CURDIR)/build/mpic_tile/final/mpic_tile.odb \
	  RELEASE_SPEF=$(CURDIR)/build/mpic_tile/final/mpic_tile.spef ECO_MAP_DIR=$(CURDIR)/$(ECO_TILE)/eco_map \
	  ECO_NETLIST=$(CURDIR)/$(ECO_TILE)/eco_logic/result_order.v \
	  $(call pnr_script,mpic_tile,flow/lib/order_eco.tcl,$(CURDIR)/$(ECO_TILE)/eco/eco.log)

# ---------------------------------------------------------------------------
# Tile final, GDS and views
# ---------------------------------------------------------------------------
# The release's final stage, GDS and view scripts, unchanged
$(ECO_TILE)/final/inputs.sha: $(ECO_TILE)/eco/inputs.sha flow/lib/final.tcl flow/lib/common.tcl flow/mpic_tile/setup.tcl \
                              tools/tools.mk $(wildcard tools/hooks/*.tcl) FORCE
	$(hash_inputs)

$(ECO_TILE)/final/mpic_tile.odb: $(ECO_TILE)/final/inputs.sha | $(ECO_TILE)/eco/mpic_tile.odb
	cd $(ECO_TILE_ROOT) && $(call pnr_stage,mpic_tile,final)

$(ECO_TILE)/final/mpic_tile.gds: $(ECO_TILE)/final/inputs.sha flow/lib/gds.py | $(ECO_TILE)/final/mpic_tile.odb
	cd $(ECO_TILE_ROOT) && $(PYTHON_EXE) flow/lib/gds.py mpic_tile build/mpic_tile/final/mpic_tile.def \
	  build/mpic_tile/final/mpic_tile.gds > build/mpic_tile/final/gds.log 2>&1

$(ECO_TILE)/views/inputs.sha: $(ECO_TILE)/final/inputs.sha flow/lib/views.tcl FORCE
	$(hash_inputs)

$(ECO_TILE)/views/mpic_tile_SS.lib: $(ECO_TILE)/views/inputs.sha | $(ECO_TILE)/final/mpic_tile.odb
	@mkdir -p $(@D)
	cd $(ECO_TILE_ROOT) && for corner in FF TT SS; do \
	  CORNER=$$corner VIEW_STAGE=final $(call pnr_script,mpic_tile,flow/lib/views.tcl,build/mpic_tile/views/views_$$corner.log) || exit 1; \
	done

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
# The top keeps release 1.0's netlist, placement and wiring. Its GDS takes
# the ECO tile's, and its views the ECO tile's timing views.
ECO_TOP_FILES = mpic_top.odb mpic_top.def mpic_top.v mpic_top.spef mpic_top.sdc

$(ECO_TOP)/final/inputs.sha: build/mpic_top/final/inputs.sha FORCE
	$(hash_inputs)

$(ECO_TOP)/final/mpic_top.odb: $(ECO_TOP)/final/inputs.sha | build/mpic_top/final/mpic_top.odb
	@mkdir -p $(@D)
	cp $(addprefix build/mpic_top/final/,$(ECO_TOP_FILES)) $(@D)

$(ECO_TOP)/final/mpic_top.gds: $(ECO_TOP)/final/inputs.sha flow/lib/gds.py $(ECO_TILE)/final/mpic_tile.gds \
                               | $(ECO_TOP)/final/mpic_top.odb $(ECO_TILE)/views/mpic_tile_SS.lib $(ECO_TOP_ROOT)/.links
	cd $(ECO_TOP_ROOT) && $(PYTHON_EXE) flow/lib/gds.py mpic_top build/mpic_top/final/mpic_top.def \
	  build/mpic_top/final/mpic_top.gds build/mpic_tile/final/mpic_tile.gds > build/mpic_top/final/gds.log 2>&1

$(ECO_TOP)/views/inputs.sha: $(ECO_TOP)/final/inputs.sha $(ECO_TILE)/views/inputs.sha flow/lib/views.tcl FORCE
	$(hash_inputs)

$(ECO_TOP)/views/mpic_top_SS.lib: $(ECO_TOP)/views/inputs.sha | $(ECO_TOP)/final/mpic_top.odb \
                                  $(ECO_TILE)/views/mpic_tile_SS.lib $(ECO_TOP_ROOT)/.links
	@mkdir -p $(@D)
	cd $(ECO_TOP_ROOT) && for corner in FF TT SS; do \
	  CORNER=$$corner VIEW_STAGE=final $(call pnr_script,mpic_top,flow/lib/views.tcl,build/mpic_top/views/views_$$corner.log) || exit 1; \
	done

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: eco-src eco-synth eco-tile eco-tile-gds eco-tile-views eco-top-gds eco-top-views eco
eco-src:        $(ECO_SRC)/.patched
eco-synth:      $(ECO_TILE)/synth/mpic_tile.v
eco-tile:       $(ECO_TILE)/final/mpic_tile.odb
eco-tile-gds:   $(ECO_TILE)/final/mpic_tile.gds
eco-tile-views: $(ECO_TILE)/views/mpic_tile_SS.lib
eco-top-gds:    $(ECO_TOP)/final/mpic_top.gds
eco-top-views:  $(ECO_TOP)/views/mpic_top_SS.lib
eco:            eco-synth eco-tile-gds eco-tile-views eco-top-gds eco-top-views

# ---------------------------------------------------------------------------
# Top layout check
# ---------------------------------------------------------------------------
# The ECO top must be release 1.0's layout: its DEF, netlist, parasitics
# and SDC equal release 1.0's byte for byte. The sign-off's frozen check
# refuses a start equal to the final layout, so this check holds the top's
# placement, wiring, pins and outline.
ECO_TOP_SAME = mpic_top.def mpic_top.v mpic_top.spef mpic_top.sdc

# $(call same_layout,RELEASE_DIR,ECO_DIR)
same_layout = for file in $(ECO_TOP_SAME); do \
                [ -f $(1)/$$file ] && [ -f $(2)/$$file ] || { echo "FAIL: $$file missing in $(1) or $(2)"; exit 1; }; \
                cmp -s $(1)/$$file $(2)/$$file || { echo "FAIL: $(2)/$$file differs from $(1)/$$file"; exit 1; }; \
              done; \
              echo "PASS: $(2) holds release 1.0's top layout, netlist, parasitics and SDC"

.PHONY: check-eco-top-layout test-check-eco-top-layout
check-eco-top-layout: $(ECO_TOP)/final/mpic_top.odb
	@$(call check_run,build/checks_eco/top_layout/check.log,$(call same_layout,build/mpic_top/final,$(ECO_TOP)/final))

# A copy with one component moved by one site must fail
ECO_TOP_BAD = build/checks_eco/top_layout/bad
test-check-eco-top-layout: $(ECO_TOP)/final/mpic_top.odb
	@mkdir -p $(ECO_TOP_BAD)
	@cp $(addprefix $(ECO_TOP)/final/,$(ECO_TOP_SAME)) $(ECO_TOP_BAD)
	@awk '!moved && match($$0, /PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 9, RLENGTH - 10); \
	       $$0 = substr($$0, 1, RSTART + 8) (x + 54) substr($$0, RSTART + RLENGTH - 1); moved = 1 } { print }' \
	  $(ECO_TOP)/final/mpic_top.def > $(ECO_TOP_BAD)/mpic_top.def
	@$(call check_refuses,build/checks_eco/top_layout/bad.log,$(call same_layout,build/mpic_top/final,$(ECO_TOP_BAD)),mpic_top.def differs)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# The new cells among the release's, drawn from the ECO tile's DEF
runs/mpic_tile_eco_window.png: $(ECO_TILE)/final/mpic_tile.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py $(ECO_TILE)/final/mpic_tile.def $@ > $(ECO_TILE)/final/eco_picture.log
