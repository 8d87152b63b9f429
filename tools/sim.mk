# Simulator command lines for the checks in checks.mk
# Each ends in the option that reads a file list, which the check writes and appends.

SIM_THREADS ?= 4

sim_rtl = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) -f

# A netlist runs from X on the kit's cell models, with their specify blocks left out.
sim_gates = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --top $(1) -f
