FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(MEMORY_LIST)

export PLATFORM = asap7
export DESIGN_NAME = goldeneye_pwe
export DESIGN_NICKNAME = goldeneye_pwe
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair
export FLOW_SCAN_FREE = 1

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(MEMORY_LEFS)
export ADDITIONAL_LIBS = $(MEMORY_LIBS_SS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS_FF)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# The macro placer still runs after the floorplan script, with every macro fixed. Where it foresees
# crowded wires it covers a 10-um halo round each macro with soft blockages, and that empties the 14-um
# channels. The floorplan script blocks the narrow gaps itself.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.60

# clock tree
# The tool settings bound the tree's skew (tools/tools.mk), so that the tree is balanced rather than skewed
# for timing; skewed, its port registers fell into early and late regions that the routed moves could not
# join. The tree is built of LVT buffers. The tree builder took RVT ones by itself, whose 510 to 550 ps of latency
# at the slow corner left 60 to 115 ps of hold to mend at input ports and scan inputs (14,000 buffers).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L $(CTS_TOOL_ARGS)
# Hold is repaired before routing to 1 ps under zero, since at zero the repair also pads every end that meets
# narrowly (5,700 buffers at global route for a few missed ends). The routed design is repaired to zero on
# extracted wires (route_repair.tcl).
export HOLD_SLACK_MARGIN = -1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macros.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SDC_FILE is gone after the floorplan, so the repair behind the tree reads the constraints under this name
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_eco.tcl

# reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
