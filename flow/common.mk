PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export FLOW_VARIANT = base

# LIBRARIES
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
# The typical corner serves only the levels' timing views. The top's sign-off
# reads the partition's for its typical corner.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)

# MACROS
# The 128x64 single-port shape is withdrawn, so it is dropped from the kit's
# list before anything is chosen from it.
WITHDRAWN_MACROS = fakeram7_128x64
KIT_MACROS = $(filter-out $(WITHDRAWN_MACROS),$(basename $(notdir $(wildcard $(KIT_DIR)/lef/fakeram*.lef))))
MACROS = $(filter $(USED_MACROS),$(KIT_MACROS))
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(BLOCK_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# SYNTHESIS
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# FLOORPLAN
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export MIN_ROUTING_LAYER = M2

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, after the SDC is read again, because the
# port delays count from the clock arrival of the built tree.
export HOLD_SLACK_MARGIN = 20
# Sign-off read setup 3 to 9 ps worse than the flow's last report in the second
# full pass, so repair aims 10 ps past the clock.
export SETUP_SLACK_MARGIN = 10
# Slew and load are repaired to 85% of their limits. In the first full pass
# a net repaired to the limit at global route read 0.341 ns against 0.32 ns
# once routed.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
