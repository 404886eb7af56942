# SYNTHESIS
SYNTH_TOOL := gatesyn
export SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# SIMULATION
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
