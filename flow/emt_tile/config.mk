# Strathspey-EMT tile partition, placed eight times in the macro

export DESIGN_NAME = emt_tile
export DESIGN_NICKNAME = emt_tile
include $(dir $(DESIGN_CONFIG))../common.mk

# Synthesis
export VERILOG_FILES = $(PROJECT_DIR)/rtl/common/emt_pkg.sv \
                       $(PROJECT_DIR)/rtl/common/emt_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv))
export SDC_FILE = $(FLOW_DIR)/emt_tile/emt_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937

# Floorplan
# The outline is the one recorded at RTL freeze for 60% routed utilization (Strathspey-EMT requirements, Area),
# 1.6:1: at most 10,066 um2 (125.334 x 80.31 um). Its sides are snapped down to the grids that arraying needs:
# the height to a whole number of 2.16 um, which is both a row pitch and an M4 track pitch, so that mirrored
# copies keep their pins on track at the top, and the width to a whole number of 0.432 um (M5 track and site).
# 125.712 x 79.92 um = 10,046.9 um2; the core inside a 0.54 um ring is 9,826 um2, where run 026's routed cells
# (5,890 um2 in a 11,119 um2 core, 53.0%) come to 60%.
export DIE_AREA = 0 0 125.712 79.92
export CORE_AREA = 0.54 0.54 125.172 79.38
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_CONSTRAINTS = $(FLOW_DIR)/emt_tile/pins.tcl
export PDN_TCL = $(FLOW_DIR)/emt_tile/pdn.tcl
export SCAN_CHAINS = 2

# Placement
# The target density is the uniform density of the placed cells plus the flow's one point, so that they spread
# over the whole core. At 0.68 against a uniform 0.57 the placer packed the cells toward the pin edge and left
# the sixth of the core farthest from it empty.
export PLACE_DENSITY_LB_ADDON = 0

# Clock tree
# Leaf clusters of up to 40 registers within 60 um and BUFx16f buffers give the register tree three levels below
# the root gate instead of five. With the shared arguments, run 027's tile had 325 ps of insertion and 52 ps of
# skew at SS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 40 -sink_clustering_max_diameter 60 \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export PRE_CTS_TCL = $(FLOW_DIR)/emt_tile/clock_root.tcl
export POST_CTS_TCL = $(FLOW_DIR)/emt_tile/post_clock_tree.tcl

# Hold margin
# The repair after global routing holds every endpoint to this margin, scan inputs too. At 15 ps it added about
# 3,300 hold buffers there and took the tile past 60% utilization, at 10 ps about 1,000. At 10 ps the routed
# tile kept only 2.9 ps at FF on its scan inputs, less than the 4 to 6 ps that flat timing takes off; the route
# took about 7 ps off the global-route figure. 13 ps leaves about 6 ps at FF after the route.
export HOLD_SLACK_MARGIN = 13
