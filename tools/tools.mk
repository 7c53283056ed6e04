# Tools and their command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 8

# Synthesis: level, output folder, file list, then black boxes
SYNTH = THREADS=$(THREADS) $(GATESYN) tools/synth.tcl

# Layout: one stage script, with BLOCK (and CORNER for views) in the environment
# The hooks give the layout scripts the router's own options where OpenROAD has none.
LAYOUT_HOOKS = tools/layout_hooks.tcl
PNR = env LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYPNR) -threads $(THREADS) -no_splash -exit

# Simulation: file list, top and seed follow
SIM = $(POPPY) sim

# Equivalence: the reference from the RTL, then a job file
EQUIV_REF = $(GATESYN) ref --threads $(THREADS)
EQUIV = $(EQCHECK) --config

# Versions, for the record
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version

# Project checks on netlists, at most four threads each
CHECK_THREADS ?= 4
EQUIV_BUDGET ?= 240

# Equivalence: design description, netlist, work folder, then black boxes
EQUIV_CHECK = env GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(CHECK_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equiv.sh

# Netlist simulation with the kit's cell models, see tools/gate_sim.sh for its arguments
GATE_SIM = env POPPY=$(POPPY) THREADS=$(CHECK_THREADS) tools/gate_sim.sh
