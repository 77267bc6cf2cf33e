# Delay line at the trunk's centre node, ahead of the top's tree or of the tile legs
# A tile's registers take their clock a tile latency after the tile pin: the midpoint of the clock tree path in
# the tile's slow view, about 290 ps. The top's registers must come as late on average. Whichever side is
# early takes buffers at the centre node, where all of its registers share them, until the two means at the
# slow corner lie within half a buffer of each other.

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set balance_dbu [$block getDbUnitsPerMicron]
set balance_cell BUFx4_ASAP7_75t_L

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

proc balance_add {line count x y} {
  set loads [balance_loads $line]
  for {set n 0} {$n < $count} {incr n} {
    set net [[[lindex $loads 0] findITerm A] getNet]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::balance_cell \
      -load_pins [lmap inst $loads {get_pins [$inst getName]/A}] -location [list $x $y] -buffer_name trunk_${line}_delay]
    set buffer [sta::sta_to_db_inst $buffer]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    lappend ::balance_line($line) $buffer
  }
}

proc balance_remove {line count} {
  for {set n 0} {$n < $count} {incr n} {
    set buffer [lindex $::balance_line($line) end]
    set ::balance_line($line) [lrange $::balance_line($line) 0 end-1]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    foreach inst [balance_loads $line] {
      [$inst findITerm A] connect $input
    }
  }
}

set ::balance_cell $balance_cell
set ::balance_line(top) {}
set ::balance_line(tiles) {}
set step 20.0
lassign [balance_means $tile_latency] top tile pins
puts [format "Trunk balance: tile pins %.1f to %.1f ps, tiles' registers at %.1f ps (view latency %.1f), top's at %.1f ps" \
  [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $tile $tile_latency $top]
set box [[$block findInst clock_trunk_centre] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $balance_dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $balance_dbu}]
for {set round 1} {$round <= 6} {incr round} {
  set gap [expr {$tile - $top}]
  if {abs($gap) <= $step / 2} {
    break
  }
  set count [expr {max(1, int(round(abs($gap) / $step)))}]
  set later [expr {$gap > 0 ? "top" : "tiles"}]
  set earlier [expr {$gap > 0 ? "tiles" : "top"}]
  set removed [expr {min($count, [llength $::balance_line($earlier)])}]
  balance_remove $earlier $removed
  balance_add $later [expr {$count - $removed}] $x $y
  set previous [expr {$tile - $top}]
  lassign [balance_means $tile_latency] top tile pins
  if {[expr {$tile - $top}] != $previous} {
    set step [expr {max(5.0, abs($previous - ($tile - $top)) / $count)}]
  }
  puts [format "Trunk balance: round %d, %d buffers ahead of the %s, %d taken off the %s, top's registers at %.1f ps, tiles' at %.1f ps" \
    $round [expr {$count - $removed}] $later $removed $earlier $top $tile]
}
puts [format "Trunk balance: %d delay buffers ahead of the top, %d ahead of the tiles; tile pins %.1f to %.1f ps (%.1f apart), tiles' registers %.1f ps, top's %.1f ps" \
  [llength $::balance_line(top)] [llength $::balance_line(tiles)] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
  [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] $tile $top]
