# After the tree at the top
source $::env(FLOW_DIR)/emt_top/clock_trunk.tcl
source $::env(FLOW_DIR)/emt_top/gate_outputs.tcl
source $::env(FLOW_DIR)/emt_top/branch_registers.tcl
source $::env(FLOW_DIR)/emt_top/memory_clocks.tcl
source $::env(FLOW_DIR)/emt_top/unit_clocks.tcl
source $::env(FLOW_DIR)/emt_top/port_clocks.tcl
source $::env(FLOW_DIR)/emt_top/trunk_balance.tcl
source $::env(FLOW_DIR)/scripts/post_clock_tree.tcl

# Hold buffers on the link input paths back to the hold margin, where their setup falls short. The repair's
# buffers have just been legalized, up to 11 um from where the repair put them, so the parasitics are estimated
# again first: without that, run 036b's trim saw no link input short of its target, and the reloaded tree
# missed setup by 39.3 ps on 57 of them.
estimate_parasitics -placement
source $::env(FLOW_DIR)/emt_top/link_hold_trim.tcl
::trim_link_hold $::env(HOLD_SLACK_MARGIN) 20
