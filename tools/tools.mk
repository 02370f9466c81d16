# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH = $(GATESYN) tools/synth.tcl

# PLACE AND ROUTE
LAYPNR ?= laypnr
PNR_THREADS ?= 4
# The tool's own commands for the flow's step hooks (flow/lib/hooks.tcl).
PNR_HOOKS = tools/pnr_hooks.tcl
PNR = FLOW_HOOKS=$(PNR_HOOKS) $(LAYPNR) -no_splash -threads $(PNR_THREADS) -exit

# SIMULATION AND EQUIVALENCE
POPPY ?= poppy
EQCHECK ?= eqcheck

# VERSIONS
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version

tool-versions:
	@$(TOOL_VERSIONS)

.PHONY: tool-versions

# GATE SIMULATION
# Netlists run from X without the cells' specify blocks, so with zero delays.
GATE_SIM = $(POPPY) sim --seed 1 --threads 4 -nospecify
GATE_SIM_TOP = --top
GATE_SIM_FILES = -f

# SCAN SIMULATION
# The cell models run without their specify blocks, from X, on four threads at most.
SCAN_SIM_OPTIONS = -nospecify --threads 4 --seed 1
scan_sim = $(POPPY) sim $(SCAN_SIM_OPTIONS) -f $(1) --top $(2)
