# ===========================================================================
# leakage.mk             release 1.2 leakage recovery on release 1.1
# ===========================================================================
# Release 1.2 moves logic cells of release 1.1's routed levels to a higher
# threshold where their paths have slack, and changes nothing else. The
# tile goes first; the top's own cells are then judged against the new
# tile's views. Both levels run the release's own final, GDS and view
# scripts from folders whose build/mpic_tile and build/mpic_top lead to the
# new outputs, as the ECO levels do.

LP_TILE      = build/mpic_tile_lp
LP_TOP       = build/mpic_top_lp
LP_TILE_ROOT = build/lp/tile
LP_TOP_ROOT  = build/lp/top
LP_TABLE     = build/lp/vt_table.tsv

# ---------------------------------------------------------------------------
# Flavour table
# ---------------------------------------------------------------------------
# Leakage and output limits of each cell in its three thresholds, read from
# the kit's Liberty at build time
$(LP_TABLE): scripts/vt_table.py
	@mkdir -p $(@D)
	python3 scripts/vt_table.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $@

# ---------------------------------------------------------------------------
# Run folders
# ---------------------------------------------------------------------------
$(LP_TILE_ROOT)/.links:
	mkdir -p $(LP_TILE_ROOT)/build $(LP_TILE)
	for folder in flow constraints scripts tools; do ln -sfn $(CURDIR)/$$folder $(LP_TILE_ROOT)/$$folder; done
	ln -sfn $(CURDIR)/$(LP_TILE) $(LP_TILE_ROOT)/build/mpic_tile
	@touch $@

$(LP_TOP_ROOT)/.links:
	mkdir -p $(LP_TOP_ROOT)/build $(LP_TILE) $(LP_TOP)
	for folder in flow constraints scripts tools; do ln -sfn $(CURDIR)/$$folder $(LP_TOP_ROOT)/$$folder; done
	ln -sfn $(CURDIR)/$(LP_TILE) $(LP_TOP_ROOT)/build/mpic_tile
	ln -sfn $(CURDIR)/$(LP_TOP) $(LP_TOP_ROOT)/build/mpic_top
	@touch $@

# ---------------------------------------------------------------------------
# Recovery stage
# ---------------------------------------------------------------------------
# Passes, each a session on the release's routed database (see
# flow/lib/vt_recover.tcl), as PASS:MODE:CORNER, each timed under both the
# sign-off's extraction of release 1.1 and the flow's own: the search in
# the functional mode at SS, then checks in the shift mode at SS and in
# both modes at FF, then the functional mode at SS again, which writes the
# database. The last three checks run once more on the final list and may
# take nothing back.
LP_PASSES = search:func:SS check:shift:SS check:func:FF check:shift:FF check:func:SS:write \
            verify:shift:SS verify:func:FF verify:shift:FF

# $(call recover_stage,DESIGN,BUILD,ROOT,RELEASE_BUILD,RELEASE_PARASITICS_RUN)
define recover_stage
cd $(3) && previous=; number=0; \
for step in $(or $(RECOVER_PASSES),$(LP_PASSES)); do \
  number=$$((number + 1)); \
  pass=$${step%%:*}; rest=$${step#*:}; mode=$${rest%%:*}; rest=$${rest#*:}; corner=$${rest%%:*}; \
  write=0; case $$step in *:write) write=1;; esac; \
  verify=0; [ $$pass = verify ] && { pass=check; verify=1; }; \
  swaps=$(CURDIR)/$(2)/recover/swaps_$$number.tsv; \
  RECOVER_PASS=$$pass RECOVER_MODE=$$mode RECOVER_CORNER=$$corner RECOVER_WRITE=$$write RECOVER_VERIFY=$$verify \
    RECOVER_DIR=$(CURDIR)/$(2)/recover/pass_$$number RECOVER_SWAPS_IN=$$previous RECOVER_SWAPS_OUT=$$swaps \
    RECOVER_TABLE=$(CURDIR)/$(LP_TABLE) RELEASE_DB=$(CURDIR)/$(4)/final/$(1).odb \
    RELEASE_SPEF_SS=$(CURDIR)/$(5)/parasitics/SS.spef RELEASE_SPEF_FF=$(CURDIR)/$(5)/parasitics/FF.spef \
    RELEASE_SPEF_FLOW=$(CURDIR)/$(4)/final/$(1).spef \
    $(call pnr_script,$(1),flow/lib/vt_recover.tcl,$(CURDIR)/$(2)/recover/pass_$$number.log) \
    || { grep -E "Error|error" $(CURDIR)/$(2)/recover/pass_$$number.log | tail -5; exit 1; }; \
  grep -hE "^(kept|swaps kept|search|taken back|trial|candidates|release|endpoints|round|func|shift)" \
    $(CURDIR)/$(2)/recover/pass_$$number/*.rpt | sed "s/^/pass $$number ($$step): /"; \
  previous=$$swaps; \
done; \
cp $$previous $(CURDIR)/$(2)/recover/swaps.tsv
endef

# Release 1.1's parasitics as the sign-off extracts them, at SS and FF,
# from a run of its parasitics check alone on release 1.1's layout
LP_TILE_RC = build/signoff/mpic_tile_eco_rc
LP_TOP_RC  = build/signoff/mpic_top_eco_rc

$(LP_TILE_RC)/parasitics/SS.spef: $(ECO_TILE)/final/inputs.sha | $(ECO_TILE)/final/mpic_tile.gds eco-src
	@mkdir -p build/lp
	signoff run signoff/mpic_tile_eco.toml --only parasitics --out $(LP_TILE_RC) > build/lp/tile_rc.log 2>&1 \
	  || { tail -20 build/lp/tile_rc.log; exit 1; }
	@test -s $(LP_TILE_RC)/parasitics/FF.spef

$(LP_TOP_RC)/parasitics/SS.spef: $(ECO_TOP)/final/inputs.sha | $(ECO_TOP)/final/mpic_top.gds $(ECO_TILE)/views/mpic_tile_SS.lib eco-src
	@mkdir -p build/lp
	signoff run signoff/mpic_top_eco.toml --only parasitics --out $(LP_TOP_RC) > build/lp/top_rc.log 2>&1 \
	  || { tail -20 build/lp/top_rc.log; exit 1; }
	@test -s $(LP_TOP_RC)/parasitics/FF.spef

RECOVER_SCRIPTS = eco/leakage.mk flow/lib/vt_recover.tcl flow/lib/common.tcl scripts/vt_table.py tools/tools.mk $(wildcard tools/hooks/*.tcl)

$(LP_TILE)/eco/inputs.sha: $(ECO_TILE)/final/inputs.sha $(LP_TILE_RC)/parasitics/SS.spef $(RECOVER_SCRIPTS) flow/mpic_tile/setup.tcl flow/mpic_tile/recover.tcl \
                           constraints/mpic_tile_func.sdc constraints/mpic_tile_shift.sdc FORCE
	$(hash_inputs)

$(LP_TILE)/eco/mpic_tile.odb: $(LP_TILE)/eco/inputs.sha | $(ECO_TILE)/final/mpic_tile.odb $(LP_TABLE) $(LP_TILE_ROOT)/.links
	@rm -rf $(LP_TILE)/recover && mkdir -p $(LP_TILE)/recover
	$(call recover_stage,mpic_tile,$(LP_TILE),$(LP_TILE_ROOT),$(ECO_TILE),$(LP_TILE_RC))

# ---------------------------------------------------------------------------
# Tile final, GDS and views
# ---------------------------------------------------------------------------
$(LP_TILE)/final/inputs.sha: $(LP_TILE)/eco/inputs.sha flow/lib/final.tcl flow/lib/common.tcl flow/mpic_tile/setup.tcl \
                             tools/tools.mk $(wildcard tools/hooks/*.tcl) FORCE
	$(hash_inputs)

$(LP_TILE)/final/mpic_tile.odb: $(LP_TILE)/final/inputs.sha | $(LP_TILE)/eco/mpic_tile.odb
	cd $(LP_TILE_ROOT) && $(call pnr_stage,mpic_tile,final)

$(LP_TILE)/final/mpic_tile.gds: $(LP_TILE)/final/inputs.sha flow/lib/gds.py | $(LP_TILE)/final/mpic_tile.odb
	cd $(LP_TILE_ROOT) && $(PYTHON_EXE) flow/lib/gds.py mpic_tile build/mpic_tile/final/mpic_tile.def \
	  build/mpic_tile/final/mpic_tile.gds > build/mpic_tile/final/gds.log 2>&1

$(LP_TILE)/views/inputs.sha: $(LP_TILE)/final/inputs.sha flow/lib/views.tcl FORCE
	$(hash_inputs)

$(LP_TILE)/views/mpic_tile_SS.lib: $(LP_TILE)/views/inputs.sha | $(LP_TILE)/final/mpic_tile.odb
	@mkdir -p $(@D)
	cd $(LP_TILE_ROOT) && for corner in FF TT SS; do \
	  CORNER=$$corner VIEW_STAGE=final $(call pnr_script,mpic_tile,flow/lib/views.tcl,build/mpic_tile/views/views_$$corner.log) || exit 1; \
	done

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
# The top's own cells are judged against the new tile's views
$(LP_TOP)/eco/inputs.sha: $(ECO_TOP)/final/inputs.sha $(LP_TOP_RC)/parasitics/SS.spef $(LP_TILE)/views/inputs.sha $(RECOVER_SCRIPTS) \
                          flow/mpic_top/setup.tcl flow/mpic_top/recover.tcl \
                          constraints/mpic_top_func.sdc constraints/mpic_top_shift.sdc FORCE
	$(hash_inputs)

$(LP_TOP)/eco/mpic_top.odb: $(LP_TOP)/eco/inputs.sha | $(ECO_TOP)/final/mpic_top.odb $(LP_TILE)/views/mpic_tile_SS.lib \
                            $(LP_TABLE) $(LP_TOP_ROOT)/.links
	@rm -rf $(LP_TOP)/recover && mkdir -p $(LP_TOP)/recover
	$(call recover_stage,mpic_top,$(LP_TOP),$(LP_TOP_ROOT),$(ECO_TOP),$(LP_TOP_RC))

$(LP_TOP)/final/inputs.sha: $(LP_TOP)/eco/inputs.sha flow/lib/final.tcl flow/lib/common.tcl flow/mpic_top/setup.tcl \
                            tools/tools.mk $(wildcard tools/hooks/*.tcl) FORCE
	$(hash_inputs)

$(LP_TOP)/final/mpic_top.odb: $(LP_TOP)/final/inputs.sha | $(LP_TOP)/eco/mpic_top.odb
	cd $(LP_TOP_ROOT) && $(call pnr_stage,mpic_top,final)

$(LP_TOP)/final/mpic_top.gds: $(LP_TOP)/final/inputs.sha flow/lib/gds.py $(LP_TILE)/final/mpic_tile.gds \
                              | $(LP_TOP)/final/mpic_top.odb
	cd $(LP_TOP_ROOT) && $(PYTHON_EXE) flow/lib/gds.py mpic_top build/mpic_top/final/mpic_top.def \
	  build/mpic_top/final/mpic_top.gds build/mpic_tile/final/mpic_tile.gds > build/mpic_top/final/gds.log 2>&1

$(LP_TOP)/views/inputs.sha: $(LP_TOP)/final/inputs.sha $(LP_TILE)/views/inputs.sha flow/lib/views.tcl FORCE
	$(hash_inputs)

$(LP_TOP)/views/mpic_top_SS.lib: $(LP_TOP)/views/inputs.sha | $(LP_TOP)/final/mpic_top.odb $(LP_TILE)/views/mpic_tile_SS.lib
	@mkdir -p $(@D)
	cd $(LP_TOP_ROOT) && for corner in FF TT SS; do \
	  CORNER=$$corner VIEW_STAGE=final $(call pnr_script,mpic_top,flow/lib/views.tcl,build/mpic_top/views/views_$$corner.log) || exit 1; \
	done

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: lp-tile lp-tile-gds lp-tile-views lp-top lp-top-gds lp-top-views lp
lp-tile:       $(LP_TILE)/final/mpic_tile.odb
lp-tile-gds:   $(LP_TILE)/final/mpic_tile.gds
lp-tile-views: $(LP_TILE)/views/mpic_tile_SS.lib
lp-top:        $(LP_TOP)/final/mpic_top.odb
lp-top-gds:    $(LP_TOP)/final/mpic_top.gds
lp-top-views:  $(LP_TOP)/views/mpic_top_SS.lib
lp:            lp-tile-gds lp-tile-views lp-top-gds lp-top-views

# ---------------------------------------------------------------------------
# Rule test
# ---------------------------------------------------------------------------
# The transition rule must reject swaps when its share is made stricter:
# the search pass on release 1.1's tile with 50% of the limit in place of
# 90% must list transition among its rejections
LP_RULE_TEST = build/checks_lp/recover_transition

.PHONY: test-recover-transition
test-recover-transition: | $(ECO_TILE)/final/mpic_tile.odb $(LP_TILE_RC)/parasitics/SS.spef $(LP_TABLE) $(LP_TILE_ROOT)/.links
	@rm -rf $(LP_RULE_TEST) && mkdir -p $(LP_RULE_TEST)
	@$(call check_run,$(LP_RULE_TEST)/check.log, \
	  cd $(LP_TILE_ROOT) && RECOVER_SLEW_SHARE=0.5 RECOVER_PASS=search RECOVER_MODE=func RECOVER_CORNER=SS \
	    RECOVER_DIR=$(CURDIR)/$(LP_RULE_TEST) RECOVER_SWAPS_OUT=$(CURDIR)/$(LP_RULE_TEST)/swaps.tsv \
	    RECOVER_TABLE=$(CURDIR)/$(LP_TABLE) RELEASE_DB=$(CURDIR)/$(ECO_TILE)/final/mpic_tile.odb \
	    RELEASE_SPEF_SS=$(CURDIR)/$(LP_TILE_RC)/parasitics/SS.spef RELEASE_SPEF_FLOW=$(CURDIR)/$(ECO_TILE)/final/mpic_tile.spef \
	    $(call pnr_script,mpic_tile,flow/lib/vt_recover.tcl,$(CURDIR)/$(LP_RULE_TEST)/search.log) && \
	  count=$$(sed -n 's/^search rejected: transition *\([0-9]*\)$$/\1/p' $(CURDIR)/$(LP_RULE_TEST)/search.func.SS.rpt) && \
	  if [ -n "$$count" ] && [ "$$count" -gt 0 ]; then echo "PASS: the transition rule rejected $$count swaps at 50% of the limit"; \
	  else echo "FAIL: the transition rule rejected no swap at 50% of the limit"; exit 1; fi)
