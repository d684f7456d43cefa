export DESIGN_NAME = fdeq_part
export DESIGN_NICKNAME = fdeq_part

include $(dir $(DESIGN_CONFIG))../common.mk

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/part/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/fdeq_part_flow.sdc
USED_MACROS = fakeram7_64x28 fakeram_256x64

# FLOORPLAN
export DIE_AREA = 0 0 138.24 138.24
export CORE_AREA = 1.08 1.08 137.16 137.16
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/fdeq_part/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/fdeq_part/pins.tcl
export PDN_TCL = $(FLOW_DIR)/fdeq_part/pdn.tcl
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.65

# ROUTING
# About 20 M4 spacing violations between read data wires and the SRAMs'
# obstructions, at the macros' pin edges, are left after the fourth
# iteration and do not clear in the stubborn-tile iterations that follow,
# each of which takes minutes. The router stops after iteration 6.
export DETAILED_ROUTE_END_ITERATION = 6
