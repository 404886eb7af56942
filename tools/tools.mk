# SYNTHESIS
SYNTH_TOOL := gatesyn
export SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# Tree builder options: a 30 ps skew bound, leaf clusters of 48 within 80 um, and a load ratio
# of 1.2, which doubles the builder's slew aim (the default ratio is 0.6), so that each leaf
# buffer drives more registers
# (1,471 tree buffers against 1,557, clock network 5.705 mW against 5.846 mW; run tree-3,
# trials i3 and i4); with the balance at both corners, sign-off read 22.3 ps of skew.
export CLOCK_TREE_ARGS = -max_skew 30 -sink_clustering_size 48 -sink_clustering_max_diameter 80 -load_ratio 1.2

# Setup repair ahead of detailed routing sizes all of the design's cells together, for slack and
# area. At global route, where few ends miss by little, it changes only a few cells at a time.
export ROUTE_SETUP_REPAIR_ARGS = -few_cells

# Hold repair pads only the ends that miss the hold margin; by default it also pads ends that
# meet it narrowly.
export HOLD_REPAIR_ARGS = -hold_missed_only

# SIMULATION
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
