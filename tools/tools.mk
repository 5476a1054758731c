# Tool commands

THREADS ?= 8

# Synthesis
GATESYN ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(GATESYN) $(SYNTH_SCRIPT)

# Layout
LAYPNR ?= laypnr
PNR = $(LAYPNR) -exit -no_splash -threads $(THREADS)
PNR_ECO_HOOK := tools/eco_repair.tcl
PNR_HOLD_HOOK := tools/hold_repair.tcl

# Simulation
POPPY ?= poppy
SIM = $(POPPY) sim

# A bench run in four states: file list, top module, seed, then plusargs.
# Cell models run without their specify blocks, so netlists have no delays.
SIM_BENCH = $(SIM) -nospecify --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed $(3) $(4)

# Equivalence
EQCHECK ?= eqcheck
EQUIV = $(EQCHECK) --config

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version
SYNTH_VERSION = $(GATESYN) --version
PNR_VERSION = $(LAYPNR) --version
EQUIV_RUN = tclsh tools/equiv.tcl
