# synthesis script, run with its settings in the environment
SYNTH_CMD = gatesyn tools/synth.tcl

# place and route: the stock ORFS Makefile runs it in place of openroad
OPENROAD_EXE = $(shell command -v laypnr)

# the router's timer settings that sign-off's timing needs, for every session that times in the router
export TIMER_TCL = $(abspath tools/timer.tcl)

# Bound on the skew of the clock tree, which the flow adds to the tree builder's arguments. Unbounded,
# laypnr's tree builder spends skew on timing: on the floorplans with a band of wires under the south
# macros it clocked the access input's skid registers on the west edge early and the network input's
# registers on the notch's edge late, whole regions 40 to 54 ps apart that the routed register moves
# could not bring together. -max_skew 30 has it build a balanced tree (22 ps at the tree, CTS-0911 and
# CTS-0901 in the tree's log) and leaves the routed port registers 26.2 ps apart at the slow corner.
export CTS_TOOL_ARGS = -max_skew 30

include tools/equivalence.mk
