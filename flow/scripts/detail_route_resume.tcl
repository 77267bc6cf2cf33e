# Carries a detailed route on from the last pass that a stopped route wrote (flow/scripts/route_snapshots.tcl) and
# ends as the flow's detailed route step ends: the same router arguments, the antenna report, the check that every
# net is routed and 5_2_route.odb. The router treats the snapshot's wires as its initial routing and from there
# repairs the violations that they hold; its own passes write snapshots into a new folder, so that a resume can be
# resumed. It fails when there is no snapshot, or when the snapshots belong to another global route.
#
# The router starts its schedule again at pass 0, and on a database that holds wires its first three passes rip up
# incrementally, which checks every clip and reroutes nothing. Its single-step mode (-single_step_dr and
# drt::step_dr) cannot take the schedule up at a later pass in this OpenROAD build: a step at the router's pass 0
# aborts on such a database (its boundary-pin table is built only by the full route), and a later step skips
# every clip, since the router reads no violation markers from the database (the snapshots hold none, except that
# of a route's last pass). Both were tried on the tile (run 038).
source $::env(SCRIPTS_DIR)/load.tcl
set snap_root $::env(RESULTS_DIR)/route_snapshots
if {![file exists $snap_root/5_1_grt.md5]} {
  error "no route snapshots in $snap_root"
}
set f [open $snap_root/5_1_grt.md5]
set recorded [string trim [read $f]]
close $f
set present [lindex [exec md5sum $::env(RESULTS_DIR)/5_1_grt.odb] 0]
if {$recorded ne $present} {
  error "route snapshots in $snap_root are of global route $recorded, not of the present $present"
}
# The latest attempt that wrote a snapshot, and its last pass
set last ""
set attempt 0
foreach dir [lsort -dictionary [glob -nocomplain -type d $snap_root/a*]] {
  set n [string range [file tail $dir] 1 end]
  if {![string is integer -strict $n]} { continue }
  set attempt [expr {max($attempt, $n)}]
  set snaps [lsort -dictionary [glob -nocomplain $dir/drt_iter*.odb]]
  if {[llength $snaps]} { set last [lindex $snaps end] }
}
if {$last eq ""} {
  error "no pass snapshot in $snap_root"
}
set next $snap_root/a[expr {$attempt + 1}]
file mkdir $next
puts "route resume: from $last; this attempt's snapshots into $next"
load_design [string range $last [expr {[string length $::env(RESULTS_DIR)] + 1}] end] 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $next

set args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
log_cmd detailed_route {*}$args
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
