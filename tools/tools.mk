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
# of 1.6, which scales the builder's slew aim by 1.6/0.6 (the default ratio is 0.6), so that
# each leaf buffer drives more registers. On one placement (run tree-3): 1,557 tree buffers
# and 5.846 mW of clock network at the default ratio (trial i3), 1,471 and 5.705 mW at 1.2
# (i4), 1,461 and 5.616 mW at 1.6 (j1), with the port groups within 5 ps in each.
export CLOCK_TREE_ARGS = -max_skew 30 -sink_clustering_size 48 -sink_clustering_max_diameter 80 -load_ratio 1.6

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
