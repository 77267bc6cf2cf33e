# Port registers clocked near the mean arrival, before timing repair
# The tree taps the w link leaves in the middle channel from the spine, 130 um away, and leaves a few link registers
# on branch nets, so sign-off found 146 port registers up to 92 ps from the mean (run 018).

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The tree builder's dummy loads are buffers with open outputs, and they do not make a branch
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Clock gate above a net
proc root_of {net} {
  while {[is_buffer [set inst [driver_of $net]]]} {
    set net [[clock_input_of $inst] getNet]
  }
  return [expr {$inst eq "" ? "clk" : [$inst getName]}]
}

proc means {} {
  estimate_parasitics -placement
  set result [dict create]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    if {$mean == 0} {
      error "port clocks: no mean clock arrival at $corner, so the tree is not timed"
    }
    dict set result $corner $mean
  }
  return $result
}

# Rising arrival midway between early and late, as the constraints take it, less the mean
proc offsets {iterm means} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set bounds {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> corner] && [dict exists $means $corner]} {
        dict lappend bounds $corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  set result {}
  dict for {corner times} $means {
    if {![dict exists $bounds $corner]} {
      error "port clocks: [get_full_name $pin] has no clock arrival at $corner"
    }
    set times [dict get $bounds $corner]
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    dict set result $corner [expr {$middle - [dict get $means $corner]}]
  }
  return $result
}

proc latest {offsets} {
  return [tcl::mathfunc::max {*}[dict values $offsets]]
}

proc earliest {offsets} {
  return [tcl::mathfunc::min {*}[dict values $offsets]]
}

# Clock pins of the registers that an input port reaches or that drive an output port. scan_en is held at 0 in
# function and moves only at the shift clock, so it makes no port path here.
proc port_register_clocks {} {
  set found [dict create]
  set ends {}
  foreach port [get_ports -filter "direction == input && name != clk && name != scan_en" *] {
    lappend ends {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach port [all_outputs] {
    lappend ends {*}[get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set clock [$inst findITerm CLK]
    if {![[$inst getMaster] isBlock] && $clock ne "NULL"} {
      dict set found [$inst getName] $clock
    }
  }
  if {![dict size $found]} {
    error "port clocks: no register on a port path"
  }
  return [dict values $found]
}

proc report_port_clocks {label registers} {
  set means [means]
  set table [lmap iterm $registers {offsets $iterm $means}]
  foreach corner {slow fast} {
    set values [lmap entry $table {dict get $entry $corner}]
    set over 0
    foreach value $values {
      if {abs($value) > 30} {
        incr over
      }
    }
    puts [format "Port clocks %s: %d registers at %s, mean %.1f ps, offsets %+.1f to %+.1f ps, %d over 30 ps" \
      $label [llength $registers] $corner [dict get $means $corner] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] $over]
  }
}

# Port registers
set registers [port_register_clocks]
report_port_clocks before $registers
set means [means]
set window 25.0
set reach [expr {30 * $dbu}]

# Late leaves on long wires
# A leaf that hangs on a long wire from its branch buffer is late by the wire's delay, which hardly shrinks at
# the fast corner. Such leaves get a buffer of the branch's size beside them, fed from the branch's own input, so
# the long wire carries a single load and the number of stages stays the same.
set groups [dict create]
foreach iterm $registers {
  if {[latest [offsets $iterm $means]] <= $window || ![is_leaf_net [$iterm getNet]]} {
    continue
  }
  set leaf [driver_of [$iterm getNet]]
  set branch [driver_of [[clock_input_of $leaf] getNet]]
  if {[is_buffer $leaf] && [is_buffer $branch] && [distance [center_of $leaf] [center_of $branch]] > $reach} {
    dict set groups [[[clock_input_of $branch] getNet] getName] [$leaf getName] $branch
  }
}
set buffers [dict create]
dict for {feed leaves} $groups {
  set count [dict size $buffers]
  set x 0
  set y 0
  foreach name [dict keys $leaves] {
    lassign [center_of [$block findInst $name]] leaf_x leaf_y
    set x [expr {$x + $leaf_x / [dict size $leaves]}]
    set y [expr {$y + $leaf_y / [dict size $leaves]}]
  }
  set buffer [odb::dbInst_create $block [[lindex [dict values $leaves] 0] getMaster] port_clock_buffer_$count]
  set net [odb::dbNet_create $block port_clock_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $feed]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  foreach name [dict keys $leaves] {
    set input [clock_input_of [$block findInst $name]]
    $input disconnect
    $input connect $net
  }
  dict set buffers [$buffer getName] [dict keys $leaves]
  puts [format "Port clocks: %d leaves moved onto %s at (%.1f, %.1f), fed from %s" [dict size $leaves] \
    [$buffer getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $feed]
}

# Branch buffers left without loads
foreach branch [lsort -unique [concat {*}[lmap entry [dict values $groups] {dict values $entry}]]] {
  set output [[$branch findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    puts "Port clocks: [$branch getName] removed, with no loads left"
    odb::dbInst_destroy $branch
    odb::dbNet_destroy $output
  }
}

# Groups still late take their feed one level up, through a repeater
# Where the long wire alone was most of the lateness, the group stays late, and more so at the fast corner. Its
# feed moves one level up the tree and a repeater of the branch's size halves the wire, so the stage count is
# kept. The repeater sits halfway along a route that runs up the spine first and then along the channel.
set means [means]
dict for {name leaves} $buffers {
  set late -1e9
  foreach iterm $registers {
    if {[[driver_of [$iterm getNet]] getName] in $leaves} {
      set late [expr {max($late, [latest [offsets $iterm $means]])}]
    }
  }
  set buffer [$block findInst $name]
  set input [$buffer findITerm A]
  set above [driver_of [$input getNet]]
  if {$late <= $window || ![is_buffer $above]} {
    continue
  }
  set feed [[clock_input_of $above] getNet]
  lassign [center_of [driver_of $feed]] x0 y0
  lassign [center_of $buffer] x1 y1
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2}]
  if {$half <= abs($y1 - $y0)} {
    set x $x0
    set y [expr {$y0 + ($y1 > $y0 ? $half : -$half)}]
  } else {
    set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($half - abs($y1 - $y0))}]
    set y $y1
  }
  set count [string range $name [string length port_clock_buffer_] end]
  set repeater [odb::dbInst_create $block [$above getMaster] port_clock_repeater_$count]
  set net [odb::dbNet_create $block port_clock_feed_$count]
  $net setSigType CLOCK
  [$repeater findITerm A] connect $feed
  [$repeater findITerm Y] connect $net
  $repeater setLocation [expr {round($x)}] [expr {round($y)}]
  $repeater setPlacementStatus PLACED
  $input disconnect
  $input connect $net
  puts [format "Port clocks: %s, still %+.1f ps late, now fed from %s through %s at (%.1f, %.1f)" $name $late \
    [$feed getName] [$repeater getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Stray registers on branch nets
# A register that the builder left on a branch net is clocked a stage early. It moves to the nearest leaf net
# under the same clock gate whose registers are inside the window.
set means [means]
set leaf_offsets [dict create]
foreach iterm $registers {
  set net [$iterm getNet]
  set offset [offsets $iterm $means]
  if {[is_leaf_net $net] || ([earliest $offset] >= -$window && [latest $offset] <= $window)} {
    continue
  }
  set root [root_of $net]
  set here [center_of [$iterm getInst]]
  set best ""
  set best_distance $reach
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] ne "CLOCK" || $candidate eq $net || ![is_buffer [set leaf [driver_of $candidate]]]} {
      continue
    }
    set far [distance $here [center_of $leaf]]
    if {$far >= $best_distance || ![is_leaf_net $candidate] || [root_of $candidate] ne $root} {
      continue
    }
    set name [$candidate getName]
    if {![dict exists $leaf_offsets $name]} {
      set sink ""
      foreach load [$candidate getITerms] {
        if {[[$load getMTerm] getName] eq "CLK"} {
          set sink $load
        }
      }
      dict set leaf_offsets $name [expr {$sink eq "" ? {slow 1e9 fast 1e9} : [offsets $sink $means]}]
    }
    set offset [dict get $leaf_offsets $name]
    if {[earliest $offset] >= -$window && [latest $offset] <= $window} {
      set best $candidate
      set best_distance $far
    }
  }
  if {$best eq ""} {
    puts "Port clocks: [[$iterm getInst] getName] on [$net getName] has no leaf net within reach"
    continue
  }
  puts [format "Port clocks: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] [$net getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  $iterm disconnect
  $iterm connect $best
}

# Early leaf nets
# Port registers still early at one corner and late at neither hang behind one more buffer of the leaf's own
# size, one leaf net at a time.
set means [means]
set early [dict create]
foreach iterm $registers {
  set offset [offsets $iterm $means]
  if {[earliest $offset] < -$window && [latest $offset] < 0} {
    dict lappend early [[$iterm getNet] getName] $iterm
  }
}
dict for {name sinks} $early {
  set leaf [driver_of [$block findNet $name]]
  lassign [center_of $leaf] x y
  set buffer [insert_buffer -net [get_nets $name] -buffer_cell [[$leaf getMaster] getName] \
    -load_pins [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/CLK}] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name port_clock_delay]
  set buffer [sta::sta_to_db_inst $buffer]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts "Port clocks: [llength $sinks] registers on $name delayed by [$buffer getName]"
}

detailed_placement
report_port_clocks after $registers
