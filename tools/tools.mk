# ------------------------------------------------------------------
# tools.mk: command lines of the synthesis, layout and check tools
# ------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# The SDC sources sign-off's procedures for its port budgets
SIGNOFF_SDC_DIR ?= /opt/signoff

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# run_synth LEVEL, NETLIST, SDC, RTL FILES, PARAMETERS, LOG
define run_synth
	@mkdir -p $(dir $(2)) $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_NETLIST=$(2) SYNTH_SDC=$(3) RTL_FILES="$(4)" \
	RTL_PARAMETERS="$(5)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SLICE_LIB=$(SLICE_LIB) \
	    $(SYNTH_TOOL) tools/synth.tcl $(1) > $(6) 2>&1 || { tail -20 $(6); exit 1; }
endef

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# A constraint that matches nothing is only a warning to the tool
LAYOUT_LOG_FAULTS := ^\[WARNING STA-[0-9]+\] .*(not found|does nothing)

# run_layout SCRIPT, LOG; the stage's inputs come from the environment
define run_layout
	$(LAYOUT_TOOL) -exit -no_init -no_splash $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; \
	    if grep -E '$(LAYOUT_LOG_FAULTS)' $(2); then exit 1; fi
endef

# ------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------

# run_sim FILE_LIST, TOP, SEED, LOG
define run_sim
	$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# run_equiv TOP, NETLIST, SYNTHESIS STAGES, OUT, RTL FILES; only a proof passes
define run_equiv
	tools/equiv.sh $(1) $(2) $(3) $(4) $(5)
endef

# ------------------------------------------------------------------
# Slice layout hooks
# ------------------------------------------------------------------

# Settings of the layout tool's own for the slice's clock tree and
# routing stages; empty for none
SLICE_CTS_HOOK   ?=
SLICE_ROUTE_HOOK ?= tools/slice_route_hook.tcl

# The extraction that the ECO stages time with, as a Tcl procedure
TIMER_EXTRACT ?= tools/timer_extract.tcl
