# synthesis script, run with its settings in the environment
SYNTH_CMD = gatesyn tools/synth.tcl

# place and route: the stock ORFS Makefile runs it in place of openroad
OPENROAD_EXE = $(shell command -v laypnr)

include tools/equivalence.mk
