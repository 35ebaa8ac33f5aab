# Team tools

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Synthesis: the script reads DESIGN, BUILD_DIR, PLATFORM_DIR, SDC_FILE,
# RTL_FILES, LANES and NUM_THREADS from the environment
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Layout: one stage script a call, on pinned threads
LAYOUT = $(LAYPNR) -threads $(NUM_THREADS) -no_splash -exit

# Router-specific settings that the portable stage scripts pick up
export FLOW_HOOKS := $(abspath tools/layout_hooks.tcl)

# Equivalence of a netlist with the RTL: NETLIST and WORK_DIR follow
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/equivalence.sh

# Tool versions for the README
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version
.PHONY: tool-versions
