# The derivative at P = 8 is the variant p8, whose design top is the wrapper
# fdeq_top_p8. The results of both share the nickname's folder.
export DESIGN_NICKNAME = fdeq_top
ifeq ($(FLOW_VARIANT),p8)
export DESIGN_NAME = fdeq_top_p8
else
export DESIGN_NAME = fdeq_top
endif

include $(dir $(DESIGN_CONFIG))../common.mk

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/part/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                       $(if $(filter p8,$(FLOW_VARIANT)),$(PROJECT_DIR)/rtl/top_p8/fdeq_top_p8.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/fdeq_top_flow.sdc
export SYNTH_BLACKBOXES = fdeq_part

# The partition's RTL is parsed for its ports, and slang resolves every module
# that it names, so the SRAM views are read here too.
USED_MACROS = fakeram7_64x28 fakeram_256x64

# PARTITION VIEWS
BLOCK_DIR = $(WORK_HOME)/results/asap7/fdeq_part/base
BLOCK_LEFS = $(BLOCK_DIR)/fdeq_part.lef
BLOCK_SLOW_LIBS = $(BLOCK_DIR)/fdeq_part_slow.lib
BLOCK_FAST_LIBS = $(BLOCK_DIR)/fdeq_part_fast.lib
BLOCK_TYPICAL_LIBS = $(BLOCK_DIR)/fdeq_part_typical.lib

# FLOORPLAN
# Two rows of P/2 partitions stand round the spine, with channels between the
# columns and a margin to the die edge. The die follows from P in the RTL and
# from the partition's own abstract, and the core is 1.08 um inside it.
export TOP_MARGIN = 2.16
# The column pitch, partition and channel, is a multiple of the M5 pitch
# (48 nm), so that every column's pins lie on the top's tracks.
export TOP_CHANNEL = 9.744
export TOP_SPINE = 40.5
# The base build takes P from the top's RTL, and the variant p8 sets it.
ifeq ($(FLOW_VARIANT),p8)
PARTITIONS := 8
# The P = 8 die is a third wider, and its columns are fed by a balanced
# trunk, built before the tree (flow/fdeq_top/clock_trunk.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/fdeq_top/clock_trunk.tcl
# Its register taps take the partitions' internal latency before the flow's
# own repair (flow/fdeq_top/trunk_repair.tcl).
export POST_CTS_TCL = $(FLOW_DIR)/fdeq_top/trunk_repair.tcl
else
PARTITIONS := $(shell sed -n 's/^ *parameter int NUM_PARTITIONS = \([0-9]*\).*/\1/p' $(PROJECT_DIR)/rtl/top/fdeq_top.sv)
endif
PARTITION_SIZE := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(BLOCK_LEFS) 2>/dev/null)
DIE_SIZE = $(shell echo $(PARTITIONS) $(PARTITION_SIZE) | awk '{ \
  printf "%.3f %.3f", 2 * $(TOP_MARGIN) + $$1 / 2 * $$2 + ($$1 / 2 - 1) * $(TOP_CHANNEL), \
  2 * $(TOP_MARGIN) + 2 * $$3 + $(TOP_SPINE) }')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 1.08 1.08 $(shell echo $(DIE_SIZE) | awk '{printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/fdeq_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/fdeq_top/pins.tcl
export PDN_TCL = $(FLOW_DIR)/fdeq_top/pdn.tcl
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
# The south pins fill the channel's mouth only with two layers.
export IO_PLACER_V = M3 M5

# PLACEMENT
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The register tree spans the 440 um spine. With the stock clustering its
# level-3 buffers drove leaves 50 um away (140 ps a leaf), and 115 of the 366
# port registers lay over 50 ps from the mean arrival after the tree. Smaller
# clusters and a buffer every 60 um on the tree's wires left 52.
export CTS_BUF_DISTANCE = 60
export CTS_CLUSTER_DIAMETER = 30
export CTS_CLUSTER_SIZE = 20
# Two buffers in front of each clock gate bring the gated registers level with
# the free tree: then no port register lay over 50 ps from the mean.
export CLOCK_GATE_DELAY = 2
# Then each gate's chain and each early ungated leaf group is balanced to the
# mean arrival in steps of one buffer, about 24 ps at the slow corner.
export CLOCK_BALANCE_PS = 24

# REPAIR
# In the second full pass, buffers that drove 150 um of spine wire met the
# flow's slew estimate with 15% to spare and read up to 0.389 ns against
# 0.32 ns once routed and extracted, so the top repairs to 70% of the limits.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
# The margin did not cover every long wire: in the fifth full pass a net of
# 140 um at placement (154 um routed, down a channel) read 388 ps. After the
# stock placement repair, nets longer than 120 um are split by buffers
# (flow/fdeq_top/place_repair.tcl). A wire's own share of the slew grows with
# the square of its length, so each half of that net carries about a quarter
# of it. On the fifth pass's placement this split 760 nets with 1,074 buffers
# (0.2% more area), and the setup repair after it found no violation.
export MAX_WIRE_LENGTH = 120
# At P = 8 the first build read three nets at 451 to 582 ps at SS, each
# between two buffers about 126 um apart (Manhattan) from the spine's edge
# down the centre channel, where the router took them on M2 and M3. Splitting
# at 80 um in the variant p8 left two such nets (390 and 399 ps) and took
# routed setup to -33.5 ps before the threshold-voltage swaps. Their cause
# was the detailed placement's moves of the repair's buffers, which the split
# after global routing (below) now mends, so both tops split at 120 um again.
export POST_RESIZE_TCL = $(FLOW_DIR)/fdeq_top/place_repair.tcl
# The spine's edge registers go beside their pins after global placement
# (flow/fdeq_top/post_global_place.tcl), ahead of the shared hook.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/fdeq_top/post_global_place.tcl
# In the third full pass, routing moved the top's clock arrivals by up to
# 55 ps from the tree stage's estimate: setup fell from +5.0 ps at global
# route to -17.7 ps at sign-off, and hold at the west port registers from
# +18.7 ps to -5.8 ps. The top repairs to margins that cover those moves.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 40

# ROUTING
# The strips between the partitions and the die edge hold no cell, so a wire
# there cannot be buffered; the global router may cross them only on M6 and
# M7 (flow/fdeq_top/grt_strips.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fdeq_top/grt_strips.tcl
# After the stock repairs at global route, every net longer than LONG_NET_UM
# along its path in the spine and the channels, or whose worst load slew at
# the slow corner is over LONG_NET_SLEW_PS when timed on the worst-case wire
# below, gets a buffer halfway (flow/fdeq_top/grt_slew.tcl).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fdeq_top/grt_slew.tcl
export LONG_NET_UM = 120
export LONG_NET_DETOUR_SLACK_PS = 300
# The worst-case wire is the most resistive long top net of the reset register
# build's extraction at SS (116 um on M2 and M3, vias and coupling included).
# Its estimate there was 1.5% under its extracted slew, so the split acts
# 20 ps (6%) below the 320 ps limit.
export LONG_NET_WIRE_OHM_UM = 60.4
export LONG_NET_WIRE_FF_UM = 0.298
export LONG_NET_SLEW_PS = 300

# FINISH
# The partition's GDS is merged in for each of its instances.
export ADDITIONAL_GDS = $(BLOCK_DIR)/6_final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/fdeq_top/final_report.tcl
