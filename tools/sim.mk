# Simulator variables for the testbench targets
SIM ?= poppy sim
SIM_FLAGS ?= -nospecify
SIM_TOP_FLAG ?= --top
SIM_SEED_FLAG ?= --seed
SIM_THREADS_FLAG ?= --threads 4

# A two-state start of the design's own modules, all zeros, all ones or random from the seed that follows
SIM_START_ZEROS ?= --two-state=0
SIM_START_ONES ?= --two-state=1
SIM_START_RANDOM ?= --two-state=random:
SIM_START_MODULE_FLAG ?= --two-state-module
