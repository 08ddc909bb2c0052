# Simulator variables for the testbench targets
SIM ?= poppy sim
SIM_FLAGS ?= -nospecify
SIM_TOP_FLAG ?= --top
SIM_SEED_FLAG ?= --seed
SIM_THREADS_FLAG ?= --threads 4
