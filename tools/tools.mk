# command lines of the synthesis, layout and equivalence tools; the Makefile names only these variables

SYNTHESIZE = gatesyn $(TOOLS)/synth.tcl
SYNTHESIS_VERSION = $(shell gatesyn --version)

# the layout tool's own commands beyond OpenROAD's, as procedures that the flow's scripts source
LAYOUT_PROCS := $(TOOLS)/layout.tcl
LAYOUT = LAYOUT_PROCS=$(LAYOUT_PROCS) laypnr -no_splash -threads $(THREADS) -exit
LAYOUT_VERSION = $(shell laypnr -version) $(shell sha256sum $(LAYOUT_PROCS))

# the layout tool's timing queries beyond OpenSTA's, for the stages that time one corner alone
LAYOUT_TIMING_PROCS := $(TOOLS)/layout_timing.tcl

EQUIVALENCE = eqcheck
EQUIVALENCE_VERSION = $(shell eqcheck --version)

# equivalence of a netlist with the RTL: folder, top, netlist, synthesis stages, libraries, sources
EQUIVALENCE_CHECK = THREADS=$(THREADS) $(TOOLS)/equivalence.sh

# four-state simulation of a file list and its top: list, top, seed
SIMULATE_FOUR_STATE = poppy sim

# gate-level four-state simulation without delays, on a fixed thread count: bench top, then files and plusargs
SIMULATE_GATES = $(SIMULATE_FOUR_STATE) -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(1)
