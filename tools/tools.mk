# ===========================================================================
# tools.mk               tool commands and options
# ===========================================================================

THREADS ?= 8

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(call synthesize,DESIGN,OUT_DIR,SDC,MACRO_LIB or -,RTL files)
SYNTH = gatesyn
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
# $(call pnr_stage,DESIGN,STAGE): one session per stage, script flow/lib/STAGE.tcl
PNR = PNR_HOOKS=tools/hooks laypnr -threads $(THREADS) -no_splash -exit
pnr_stage = DESIGN=$(1) $(PNR) flow/lib/$(2).tcl > build/$(1)/$(2)/$(2).log 2>&1

# $(call pnr_script,DESIGN,SCRIPT,LOG)
pnr_script = DESIGN=$(1) $(PNR) $(2) > $(3) 2>&1

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
EQUIV = eqcheck
