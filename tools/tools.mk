# Tool commands

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_FLAGS :=

# Place and route, one Tcl stage a call
PNR := laypnr
PNR_FLAGS = -exit -no_init -no_splash -threads $(THREADS)

# Four-state simulation
SIM := poppy sim
SIM_FLAGS = --threads $(THREADS)

# Equivalence
EQ := eqcheck
EQ_FLAGS = --threads $(THREADS) --config
