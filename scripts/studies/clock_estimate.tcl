# Clock budget estimate of a placed or globally routed top, with the tile registers taken from the tile's own latencies
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MEASURE_ODB) $::env(MEASURE_SDC)
set tag $::env(TAG)
set_propagated_clock [all_clocks]
if {$::env(MEASURE_PARASITICS) eq "global_routing"} {
  if {![grt::have_routes]} { error "measure: no global routes in $::env(MEASURE_ODB)" }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Tile register offsets from the tile clock pin, run 030 tile netlist with sign-off SPEF (view arcs check):
# {min max mean} at slow and fast
set offsets {
  slow {u_tile_0 {196.2 225.0 210.0} u_tile_1 {196.2 225.0 210.0} u_tile_2 {196.2 225.0 210.0} u_tile_3 {196.2 225.0 210.0} u_tile_4 {196.2 225.0 210.0} u_tile_5 {196.2 225.0 210.0} u_tile_6 {196.2 225.0 210.0} u_tile_7 {196.2 225.0 210.0}}
  fast {u_tile_0 {116.0 144.3 129.0} u_tile_1 {116.0 144.3 129.0} u_tile_2 {116.0 144.3 129.0} u_tile_3 {116.0 144.3 129.0} u_tile_4 {116.0 144.3 129.0} u_tile_5 {116.0 144.3 129.0} u_tile_6 {116.0 144.3 129.0} u_tile_7 {116.0 144.3 129.0}}
}

proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner " [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}
proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

report_worst_slack -max -digits 1
sta::worst_slack_cmd max
foreach corner {slow fast} {
  set source [arrival [sta::get_port_pin [get_ports clk]] $corner]
  set pins {}
  set tile_low {}
  set tile_high {}
  set tile_means {}
  for {set t 0} {$t < 8} {incr t} {
    set pin [arrival [get_pins u_tile_$t/clk] $corner]
    set pin [expr {$pin - $source}]
    lappend pins $pin
    lassign [dict get $offsets $corner u_tile_$t] low high mean
    lappend tile_low [expr {$pin + $low}]
    lappend tile_high [expr {$pin + $high}]
    lappend tile_means [expr {$pin + $mean}]
  }
  set top {}
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_tile_* $name]} continue
    set a [arrival $pin $corner]
    if {$a eq ""} continue
    set a [expr {$a - $source}]
    lappend top $a
    set parts [split $name /]
    set group [expr {[llength $parts] > 2 ? [lindex $parts 0] : "(top)"}]
    dict lappend groups $group $a
  }
  lassign [stats $top] top_low top_high top_mean
  lassign [stats $pins] pin_low pin_high
  set tile_mean [expr {[tcl::mathop::+ {*}$tile_means] / 8.0}]
  set flat_low [tcl::mathfunc::min $top_low {*}$tile_low]
  set flat_high [tcl::mathfunc::max $top_high {*}$tile_high]
  set tree 0
  foreach t {0 1 2 3 4 5 6 7} { set tree [expr {max($tree, [lindex [dict get $offsets $corner u_tile_$t] 1])}] }
  puts [format "MEASURE %s %s insertion %.1f skew %.1f tile_pin_max %.1f pin_spread %.1f tile_tree %.1f top_lag %.1f" \
    $tag $corner $flat_high [expr {$flat_high - $flat_low}] $pin_high [expr {$pin_high - $pin_low}] $tree [expr {$top_mean - $tile_mean}]]
  puts [format "MEASURE %s %s top_regs %d min %.1f max %.1f skew %.1f mean %.1f tile_mean %.1f tile_regs %.1f..%.1f pins %s" \
    $tag $corner [llength $top] $top_low $top_high [expr {$top_high - $top_low}] $top_mean $tile_mean \
    [tcl::mathfunc::min {*}$tile_low] [tcl::mathfunc::max {*}$tile_high] [join [lmap p $pins {format %.1f $p}] ,]]
  dict for {group values} $groups {
    lassign [stats $values] low high mean
    puts [format "GROUP %s %s %-28s %6d %7.1f %7.1f %7.1f" $tag $corner $group [llength $values] $low $high $mean]
  }
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set a [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $corner]
      if {$a ne ""} {
        puts [format "SRAM %s %s %s/%s %.1f" $tag $corner [$inst getName] [[$iterm getMTerm] getName] [expr {$a - $source}]]
      }
    }
  }
}

# Slack
puts [format "MEASURE %s setup_wns %.1f setup_tns %.1f setup_failing %d" $tag [worst_slack -max] [total_negative_slack -max] \
  [sta::endpoint_violation_count max]]
foreach corner {slow fast} {
  puts [format "MEASURE %s hold_wns_%s %.1f" $tag $corner [worst_slack -min -corner $corner]]
}
puts [format "MEASURE %s hold_failing %d" $tag [sta::endpoint_violation_count min]]

# Cells
set hold 0
set clock_buffers 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAP* [$master getName]] || [string match FILL* [$master getName]]} continue
  incr cells
  if {[string match hold* [$inst getName]]} { incr hold }
  if {[string match BUF* [$master getName]] || [string match CKINV* [$master getName]] || [string match INV* [$master getName]]} {
    set y [$inst findITerm Y]
    if {$y ne "NULL" && [$y getNet] ne "NULL" && [[$y getNet] getSigType] eq "CLOCK"} { incr clock_buffers }
  }
}
puts [format "MEASURE %s cells %d hold_named %d clock_buffers %d" $tag $cells $hold $clock_buffers]

# Port registers against the mean arrival
source /opt/signoff/sdc.tcl
set found [dict create]
foreach port [get_ports -filter "direction == input && name != clk && name != scan_en" *] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![$pin is_top_level_port]} { dict set found [get_full_name [$pin instance]] 1 }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![$pin is_top_level_port]} { dict set found [get_full_name [$pin instance]] 1 }
  }
}
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set worst 0
  set over 0
  set count 0
  set worst_name ""
  foreach name [dict keys $found] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    set a [arrival $pin $corner]
    if {$a eq ""} continue
    incr count
    set off [expr {$a - $mean}]
    if {abs($off) > abs($worst)} { set worst $off; set worst_name $name }
    if {abs($off) > 46.85} { incr over }
  }
  puts [format "MEASURE %s port_%s registers %d mean %.1f worst %+.1f (%s) over_46.85 %d" $tag $corner $count $mean $worst $worst_name $over]
}
report_clock_skew -setup
report_clock_min_period
