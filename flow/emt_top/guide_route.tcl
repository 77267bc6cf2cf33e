# The last global route of the top, on the repaired and legalized netlist: its guides are the ones that the
# detailed router follows. The repair runs on a route with the floorplan's flat layer adjustment of 0.25 on M2 to
# M7; this route takes adjustments heavier on M2 and M3 and lighter above. The detailed route of run 037 left 81%
# of its first pass's violations on M2 and M3 (end-of-line keep-out on M2 above all), while the global route had
# put M6 and M7 to 9% and 7% use. These adjustments move a third of M2's demand and a quarter of M3's upwards, with
# no overflow (run 037c). The timing on this route is reported, and the ECO on the routed database repairs what
# it costs.
foreach {layer adjustment} {M2 0.55 M3 0.45 M4 0.30 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_guides.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
