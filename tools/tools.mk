# synthesis script, run with its settings in the environment
SYNTH_CMD = gatesyn tools/synth.tcl

# place and route: the stock ORFS Makefile runs it in place of openroad
OPENROAD_EXE = $(shell command -v laypnr)

# the router's timer settings that sign-off's timing needs, for every session that times in the router
export TIMER_TCL = $(abspath tools/timer.tcl)

include tools/equivalence.mk
