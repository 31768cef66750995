# ------------------------------------------------------------------
# sim.mk: simulator command lines of the project's own checks
# ------------------------------------------------------------------

SIM_TOOL    ?= poppy
SIM_THREADS ?= 3

# The check scripts fill in {files} (a file list), {top} (the testbench)
# and {seed}, and add their own plusargs
SIM_RTL_COMMAND  = $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed {seed} -f {files} --top {top}

# Cell models run without their specify blocks, so a netlist runs with no
# delay and starts from X
SIM_GATE_COMMAND = $(SIM_RTL_COMMAND) -nospecify
