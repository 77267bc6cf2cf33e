# Global route of the macro top, in place of the stock step
# The stock step ends with an incremental route that stops on any overflow (GRT-0116), even where the main route
# was allowed to finish with a few overflowed cells. This step routes, repairs slew, load and timing on the global
# route's parasitics when SKIP_INCREMENTAL_REPAIR is 0, and lets the incremental routes finish over congestion too.
# The guides come from one more route of the repaired netlist (flow/emt_top/guide_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair on the global route
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

  estimate_parasitics -global_routing
  source $::env(FLOW_DIR)/scripts/scan_hold_repair.tcl
  ::repair_timing_scan_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

  global_connect
  estimate_parasitics -global_routing

  # Hold buffers on the link input paths back to the hold margin, on the parasitics of the legalized and routed
  # repair. Removing a buffer makes no overlap, and the nets that it joins are routed again.
  source $::env(FLOW_DIR)/emt_top/link_hold_trim.tcl
  global_route -start_incremental
  ::trim_link_hold $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN)
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_link_hold_trim.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# The detailed router's guides come from a last route with heavier adjustments on M2 and M3
source $::env(FLOW_DIR)/emt_top/guide_route.tcl

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
