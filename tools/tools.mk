# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH = $(GATESYN) tools/synth.tcl

# PLACE AND ROUTE
LAYPNR ?= laypnr
PNR_THREADS ?= 4
PNR = $(LAYPNR) -no_splash -threads $(PNR_THREADS) -exit

# SIMULATION AND EQUIVALENCE
POPPY ?= poppy
EQCHECK ?= eqcheck

# VERSIONS
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version

tool-versions:
	@$(TOOL_VERSIONS)

.PHONY: tool-versions
