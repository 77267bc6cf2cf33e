# After the tree: the tile's own trim, then the repair that both levels share
source $::env(FLOW_DIR)/emt_tile/clock_tree.tcl
source $::env(FLOW_DIR)/scripts/post_clock_tree.tcl
