# four-state simulation: compiles and runs a testbench top in one step, starting every register and
# memory at x; exits 1 on $error or a failed assertion
SIM_THREADS ?= 4
SIM_FOUR_STATE = poppy sim -nospecify --seed 1 --threads $(SIM_THREADS) --top
