# Simulator bindings

# Four-state simulation, one run per call: compile and run together.
SIM_RUN = poppy sim --timescale 1ns/1ps

# Options that pick the top and the seed of a run
SIM_TOP = --top
SIM_SEED = --seed
SIM_FILES = -f
