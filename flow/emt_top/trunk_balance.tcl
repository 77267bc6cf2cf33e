# Delay line at the trunk's centre node, ahead of the top's tree or of the tile legs
# A tile's registers take their clock a tile latency after the tile pin: the midpoint of the clock tree path in
# the tile's slow view. The top's registers should come a little later on average, since global routing and the
# route stretch the top's long leaves more than the trunk. Whichever side is early takes buffers at the centre
# node, where all of its registers share them. A buffer's delay there depends on what it drives (the first one
# ahead of the legs drives 170 um of wire), so each step tries every cell of the list and keeps the one that
# lands nearest the target.

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set balance_dbu [$block getDbUnitsPerMicron]
set balance_cells {BUFx16f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L}
set balance_target [expr {[info exists ::env(TRUNK_LAG_TARGET)] ? $::env(TRUNK_LAG_TARGET) : 10.0}]
set balance_band 6.0

# Tile latency from the view
set view [open $::env(TILE_VIEWS)/emt_tile_slow.lib]
set text [read $view]
close $view
set start [string first {pin("clk")} $text]
set clock_pin [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
if {$start < 0 ||
    ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin -> early] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin -> late]} {
  error "trunk balance: no clock tree path on the clk pin of $::env(TILE_VIEWS)/emt_tile_slow.lib"
}
set tile_latency [expr {($early + $late) / 2}]

proc balance_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow } [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "trunk balance: no clock arrives at $pin_name at the slow corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Top mean, tile mean and tile pins at the slow corner
proc balance_means {tile_latency} {
  estimate_parasitics -placement
  set top [mean_clock_arrival clk slow]
  set pins [lmap name $::tile_clock_pins {balance_arrival $name/clk}]
  set tile [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $tile_latency}]
  return [list $top $tile $pins]
}

# Delay lines at the centre node, one ahead of the top's tree and one ahead of the two tile legs
proc balance_loads {line} {
  if {$line eq "top"} {
    return $::trunk_top_loads
  }
  return $::trunk_legs
}

proc balance_add {line cell x y} {
  set loads [balance_loads $line]
  set net [[[lindex $loads 0] findITerm A] getNet]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
    -load_pins [lmap inst $loads {get_pins [$inst getName]/A}] -location [list $x $y] -buffer_name trunk_${line}_delay]
  set buffer [sta::sta_to_db_inst $buffer]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  lappend ::balance_line($line) $buffer
}

# Each round inserts one buffer and tries the cells of the list on it by swapping its master. A buffer that helps
# nothing is taken out through the network editor. In run 033 a trial buffer inserted and taken out for each cell
# stopped the tree step with EST-0104 at the next estimate.
proc balance_swap {line cell} {
  replace_cell [get_cells [[lindex $::balance_line($line) end] getName]] $cell
}

proc balance_remove {line} {
  set buffer [lindex $::balance_line($line) end]
  set ::balance_line($line) [lrange $::balance_line($line) 0 end-1]
  set input [[[$buffer findITerm A] getNet] getName]
  set output [[[$buffer findITerm Y] getNet] getName]
  foreach inst [balance_loads $line] {
    disconnect_pin $output [get_pins [$inst getName]/A]
    connect_pin $input [get_pins [$inst getName]/A]
  }
  delete_instance [$buffer getName]
  delete_net $output
}

set ::balance_line(top) {}
set ::balance_line(tiles) {}
lassign [balance_means $tile_latency] top tile pins
puts [format "Trunk balance: tile pins %.1f to %.1f ps, tiles' registers at %.1f ps (view latency %.1f), top's at %.1f ps, target %+.1f ps" \
  [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $tile $tile_latency $top $balance_target]
set box [[$block findInst clock_trunk_centre] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $balance_dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $balance_dbu}]

# Top lag is the top's mean less the tiles'. A buffer ahead of the tiles raises it, one ahead of the top lowers it.
for {set round 1} {$round <= 4} {incr round} {
  set miss [expr {$top - $tile - $balance_target}]
  if {abs($miss) <= $balance_band} {
    break
  }
  set line [expr {$miss > 0 ? "tiles" : "top"}]
  balance_add $line [lindex $balance_cells 0] $x $y
  set best {}
  foreach cell $balance_cells {
    balance_swap $line $cell
    lassign [balance_means $tile_latency] trial_top trial_tile trial_pins
    set trial_miss [expr {$trial_top - $trial_tile - $balance_target}]
    puts [format "Trunk balance: round %d, %s ahead of the %s would give top lag %+.1f ps" $round $cell $line \
      [expr {$trial_top - $trial_tile}]]
    if {![llength $best] || abs($trial_miss) < abs([lindex $best 1])} {
      set best [list $cell $trial_miss]
    }
  }
  if {abs([lindex $best 1]) >= abs($miss)} {
    balance_remove $line
    break
  }
  balance_swap $line [lindex $best 0]
  lassign [balance_means $tile_latency] top tile pins
  puts [format "Trunk balance: round %d, %s ahead of the %s, top's registers at %.1f ps, tiles' at %.1f ps" $round \
    [lindex $best 0] $line $top $tile]
}
puts [format "Trunk balance: %d delay buffers ahead of the top, %d ahead of the tiles; tile pins %.1f to %.1f ps (%.1f apart), tiles' registers %.1f ps, top's %.1f ps" \
  [llength $::balance_line(top)] [llength $::balance_line(tiles)] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
  [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] $tile $top]
