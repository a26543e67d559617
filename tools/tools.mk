SYNTH = gatesyn
PNR = laypnr
THREADS = 4

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

# synthesis: settings file, file list, constraints, output folder, threads
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout: one stage script a call
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# SDF for the netlist simulation
# without the option the flops' reset and set arcs, which no timed path uses, are written as 0 ns
SDF_OPTIONS = -compute_unused_arcs
