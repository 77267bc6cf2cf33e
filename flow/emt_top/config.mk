# Strathspey-EMT macro top: spine logic, nine SRAMs and eight placed tiles

export DESIGN_NAME = emt_top
export DESIGN_NICKNAME = emt_top
include $(dir $(DESIGN_CONFIG))../common.mk

# Synthesis
# The tile is hardened on its own, so its RTL is read here only for its ports.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*/*.sv))
export SYNTH_BLACKBOXES = emt_tile
export SDC_FILE = $(FLOW_DIR)/emt_top/emt_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937

# Macros: the SRAMs have only a typical view, which serves both corners
export TILE_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(TILE_VIEWS)/emt_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export MACRO_LIB_FILES = $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES += $(TILE_VIEWS)/emt_tile_slow.lib
export FAST_LIB_FILES += $(TILE_VIEWS)/emt_tile_fast.lib
export TYPICAL_LIB_FILES += $(TILE_VIEWS)/emt_tile_typical.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS += $(WORK_HOME)/results/asap7/emt_tile/base/6_final.gds

# Floorplan
# The side is seven 50 um bump pitches, the outline recorded at RTL freeze for the specified utilizations. Two
# tile columns of 125.712 um leave a spine of 96.4 um between them.
export DIE_AREA = 0 0 350 350
export CORE_AREA = 1.08 2.16 348.92 347.84
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_CONSTRAINTS = $(FLOW_DIR)/emt_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/emt_top/macros.tcl
# Soft blockages keep global placement within 20 um of the spine (keep_out.tcl); the macro placer's area check
# runs before them.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/emt_top/keep_out.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/emt_top/pdn.tcl
export SCAN_CHAINS = 2
# Each chain takes the flops of one clock gate in a row, so that its scan inputs cross between the unit trees
# only where a chain passes from one gate to the next.
export SCAN_STITCH_BY_CLOCK = 1

# Placement
# With the keep-out the spine holds nearly all of the top's cells, about two thirds of its free area.
export PLACE_DENSITY = 0.70
# Global placement runs free. The e and w port buffers then move into the middle channel at their pins, and
# the registers behind them to the spine's edge at the pins' height. The n and s port buffers and registers move
# into the spine's end rows beside their pins. All of that happens before the setup repair.
export PLACE_AFTER_GLOBAL_TCL = $(FLOW_DIR)/emt_top/link_register_placement.tcl
# The n and s output registers are held at their pins through global placement, so that their transmitters
# are placed towards them (link_output_anchors.tcl).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/emt_top/link_output_anchors.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/emt_top/post_global_place.tcl

# Clock tree
# The tree builder sees only the top's registers and unit clock gates. Memories join the register tree after the
# build, and the tiles hang from a trunk of our own: up the middle of the spine from the mid-south pin to a
# centre node, then a symmetric H to the eight tile pins (clock_trunk.tcl). The top's tree hangs from the same
# node, and a delay line there sets the top's registers level with the tiles' (trunk_balance.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/emt_top/clock_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/emt_top/clock_post.tcl
# Leaf clusters are capped at 12 registers within 30 um. With the builder's own choice (up to 30 within 50 um),
# the leaf nets of one force queue reached 86.7 ps of clock slew at TT against 60 (run 026).
# The tree's buffers are SLVT: in LVT the top's registers came 58 ps after the tiles' even with the unit gates
# on the trunk, which would have pushed the tile pins past 250 ps.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
                  -repair_clock_nets -balance_levels -apply_ndr root_only \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Repair works on the worst tenth of the endpoints.
export TNS_END_PERCENT = 10

# Global routing
# Global route may finish with a few overflows at memory pins and channel mouths, which detailed routing clears
# (run 018; none since run 021). It then repairs on its own parasitics: the output registers of the e and w links
# drive the wire across the tile through their flops' weak QN and an INVx1 (-27.8 ps at global route, run 022).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 0

# Finishing
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/scripts/pin_metal.tcl
