# EQUIVALENCE
# The reference is written by the synthesis tool from the RTL, and the proof
# stops after EQUIV_WALL_S seconds without an answer, which fails.
EQUIV_THREADS := 4
EQUIV_WALL_S := 900
EQUIV_RUN = EQUIV=$(EQUIV) SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
  tools/equiv/prove.sh
