# Simulator for the testbenches. A caller gives SIM_TOP, SIM_FILES (a file
# list, paths from the repository root), SIM_LOG and optionally SIM_SEED.
SIM = poppy
SIM_FLAGS = --timescale 1ns/1ps
SIM_SEED = 1

.PHONY: sim
sim:
	@mkdir -p $(dir $(SIM_LOG))
	$(SIM) sim $(SIM_FLAGS) -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) > $(SIM_LOG) 2>&1
