# SIMULATION
# $(call sim_run,FILE_LISTS,TOP,OPTIONS) compiles and runs at once in four
# states and exits non-zero on $error, $fatal or a failed assertion.
SIM_THREADS := 4
SIM_SEED ?= 1
sim_run = $(SIM) sim $(addprefix -f ,$(1)) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(3)

# Netlists run with zero delay, without the cell models' specify blocks.
SIM_GATE_OPTIONS := -nospecify

# $(call sim_random_start,MODULE,SEED) starts every register and memory in the
# instances of MODULE from two-state values drawn from SEED, while the rest of
# the run keeps four states.
sim_random_start = --two-state=random:$(2) --two-state-module $(1)
