# Tile clock tree trim, ahead of the timing repair after the tree

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# A buffer's sinks move to its input net, and the dummy loads on its output go with it.
proc bypass {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output [$buffer findITerm Y]
  set output_net [$output getNet]
  foreach iterm [loads $output_net] {
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      odb::dbInst_destroy $inst
      continue
    }
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Root gate straight from the pin
# The tree builder puts a root buffer and a one-sink level between the pin and the root gate beside it, which
# costs about 40 ps at SS on every gated register. We take both out.
set root_path {}
set net $clock_net
set gate ""
while {$gate eq ""} {
  set next ""
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      set gate $inst
      break
    }
  }
  if {$gate ne ""} {
    break
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [string match clkbuf* [$inst getName]]} {
      set next $inst
    }
  }
  if {$next eq ""} {
    error "clock tree: no clock gate found behind the clock pin"
  }
  lappend root_path $next
  set net [[$next findITerm Y] getNet]
}
foreach buffer [lreverse $root_path] {
  bypass $buffer
}
puts "Clock tree: [llength $root_path] buffers taken out between the clock pin and [$gate getName]"

# Free branch
# Its registers hang behind a chain of delay buffers that the builder sized against the old root, so we shorten
# the chain until they arrive just ahead of the mean gated register.
set chain {}
set net $clock_net
while 1 {
  set next ""
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [string match delaybuf* [$inst getName]]} {
      set next $inst
    }
  }
  if {$next eq ""} {
    break
  }
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}

# Mean arrival of the free and the gated registers
source /opt/signoff/sdc.tcl

proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc mean_arrivals {corner} {
  set sums {free 0.0 gated 0.0}
  set counts {free 0 gated 0}
  set pins [dict get [::clock_arrival::latencies] clk]
  foreach {pin corners} $pins {
    set group [expr {[behind_gate [sta::sta_to_db_pin $pin]] ? "gated" : "free"}]
    dict set sums $group [expr {[dict get $sums $group] + [dict get $corners $corner] * 1e12}]
    dict incr counts $group
  }
  return [list [expr {[dict get $sums free] / [dict get $counts free]}] \
               [expr {[dict get $sums gated] / [dict get $counts gated]}]]
}

# Extraction takes more delay off the long wires of the gated tree than off the chain, whose delay is in its
# cells (run 027: 20 to 35 ps against 5 to 10 ps), so the free registers aim that much ahead of the gated mean.
set free_lead 15.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [mean_arrivals slow] free gated
set removed 0
foreach buffer $chain {
  set gap [expr {$free - ($gated - $free_lead)}]
  set arrivals {}
  foreach term {A Y} {
    set vertex [lindex [[get_pins [$buffer getName]/$term] vertices] 0]
    lappend arrivals [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
  }
  set delay [expr {([lindex $arrivals 1] - [lindex $arrivals 0]) * 1e12}]
  if {$gap < $delay / 2} {
    break
  }
  bypass $buffer
  incr removed
  estimate_parasitics -placement
  lassign [mean_arrivals slow] free gated
}
puts [format "Clock tree: %d of %d delay buffers taken out of the free branch, free registers at %.1f ps, gated at %.1f ps at SS" \
  $removed [llength $chain] $free $gated]
