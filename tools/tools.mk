# ============================================================================
# tools.mk: commands of the synthesis, layout and check tools
# ============================================================================
# Every run is pinned to TOOL_THREADS threads, so that runs can share a machine.

TOOL_THREADS   ?= 4

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl

# $(call synthesize,LEVEL,OUT_DIR,SDC,RTL_FILES)
synthesize      = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(TOOL_THREADS) $(4) \
                  > $(2).log 2>&1 || { tail -n 40 $(2).log; exit 1; }

# ----------------------------------------------------------------------------
# Place and route (laypnr, with OpenROAD commands)
# ----------------------------------------------------------------------------
PNR            := laypnr -exit -no_splash -threads $(TOOL_THREADS)

# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -n 40 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Simulation (Poppy)
# ----------------------------------------------------------------------------
SIM            := poppy

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------
EQCHECK        := eqcheck

# $(call equivalence,LEVEL,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES)
equivalence     = tools/equivalence.sh $(1) $(2) $(3) $(4) $(TOOL_THREADS) $(5)

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
tool-versions:
	@$(SYNTH) --version
	@$(firstword $(PNR)) --version
	@$(SIM) --version
	@$(EQCHECK) --version

.PHONY: tool-versions
