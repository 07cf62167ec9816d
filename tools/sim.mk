# Simulation

# Four-state simulation with poppy: $(call four_state_sim,TOP,SOURCES,CELL_LIBRARIES).
# Kit cells are read as libraries, so only the ones the design instantiates are
# built, and their specify blocks are left out, because the check is on values
# and not on timing. Files without a time unit get 1 ns.
four_state_sim = poppy sim --threads $(NUM_CORES) --build-threads $(NUM_CORES) \
	--timescale 1ns/1ps -nospecify --seed 1 \
	--top $(1) $(2) $(foreach library,$(3),-v $(library))
