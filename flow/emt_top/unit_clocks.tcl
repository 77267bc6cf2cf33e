# Unit clock trees balanced to the free register tree, before timing repair
# The tree builder balances the trees behind the top's clock gates coarsely. At global route of run 022 the
# registers behind the region-table, force and feeder gates took their clock 15 to 65 ps before the free register
# tree that drives most of their inputs, and the paths into them held the worst setup misses (-50.2, -48.5 and
# -34.3 ps), while a chain that crossed from the send engine's queue (632 ps) into the e link receiver (728 ps)
# held the worst hold miss. Each gate whose registers reach their clock on average more than 10 ps before the
# free registers' mean, at the slow corner with placement parasitics, takes a chain of buffers at its clock pin
# worth the difference. Gates nested under another gate are judged after it, so they see its new delay. A gate
# whose registers come late takes its clock one stage earlier instead.

set_propagated_clock [all_clocks]
set unit_block [ord::get_db_block]
set unit_dbu [$unit_block getDbUnitsPerMicron]
set unit_buffer BUFx4_ASAP7_75t_L
set unit_tolerance 10.0
set unit_step 20.0

proc unit_clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match CKINV* $master]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc unit_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Registers and nested gates that a clock net reaches through buffers alone. Memories and tiles are left out:
# memory_clocks.tcl has hung the memories on the free tree, and the tiles are balanced by the tree builder.
proc unit_sinks {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [unit_clock_output $inst]
      if {$output ne "NULL"} {
        lappend nets $output
      } elseif {[unit_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gates]
}

proc unit_gate_output {gate} {
  return [[$gate findITerm GCLK] getNet]
}

# Registers behind a gate, nested gates' registers included
proc unit_all_registers {gate} {
  lassign [unit_sinks [unit_gate_output $gate]] registers gates
  foreach nested $gates {
    lappend registers {*}[unit_all_registers $nested]
  }
  return $registers
}

# Rising clock arrival at the slow corner, midway between the early and the late path, in ps
proc unit_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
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
    error "unit clocks: no clock arrives at [get_full_name $pin] at the slow corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc unit_estimate {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc unit_mean {registers} {
  set sum 0.0
  foreach iterm $registers {
    set sum [expr {$sum + [unit_arrival $iterm]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Gates in the order of their depth below the root
set root_net [$unit_block findNet clk]
if {$root_net eq "NULL"} {
  error "unit clocks: no clk net"
}
lassign [unit_sinks $root_net] free_registers level
if {[llength $free_registers] < 100 || ![llength $level]} {
  error "unit clocks: the free tree reaches [llength $free_registers] registers and [llength $level] gates"
}
set levels {}
while {[llength $level]} {
  lappend levels $level
  set next {}
  foreach gate $level {
    lappend next {*}[lindex [unit_sinks [unit_gate_output $gate]] 1]
  }
  set level $next
}

unit_estimate
set inserted 0
set reference [unit_mean $free_registers]
puts [format "Unit clocks: %d free registers at %.1f ps on average, %d gates in %d levels" \
  [llength $free_registers] $reference [llength [concat {*}$levels]] [llength $levels]]

# Free tree delayed to the latest gate
# The tree builder's delay chains are cut to one buffer (clock_trunk.tcl), so the free registers, a few stages
# below the root, come well before the registers behind the unit gates, whose trees are deeper. Each branch that
# reaches only free registers and memories takes a chain at its root worth the gap to the latest unit gate's
# registers, and the early gates are brought up to the free tree below.
proc unit_free_net {net} {
  if {[dict exists $::unit_free_nets [$net getName]]} {
    return [dict get $::unit_free_nets [$net getName]]
  }
  set free 1
  # The builder's dummy loads have no output and count as neither
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [unit_clock_output $inst]
    if {$output ne "NULL"} {
      set free [expr {$free && [unit_free_net $output]}]
    } elseif {[string match INV* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set free [expr {$free && [unit_free_net [[$inst findITerm Y] getNet]]}]
    } elseif {[string match *BUF* $master] || [string match *INV* $master] || [string match fake* $master]} {
      continue
    } elseif {[[$iterm getMTerm] getName] ne "CLK" || ![string match *DF* $master]} {
      set free 0
    }
  }
  dict set ::unit_free_nets [$net getName] $free
  return $free
}

proc unit_free_roots {net} {
  if {[unit_free_net $net]} {
    return [list $net]
  }
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [set output [unit_clock_output [$iterm getInst]]] ne "NULL"} {
      lappend roots {*}[unit_free_roots $output]
    }
  }
  return $roots
}

# A chain of buffers ahead of each root net's driver
proc unit_delay_roots {roots count cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net $roots {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set n 0} {$n < $count} {incr n} {
      set feed [[$driver findITerm A] getNet]
      set buffer [insert_buffer -net [get_nets [$feed getName]] -buffer_cell $cell \
        -load_pins [get_pins [$driver getName]/A] -location [list $x $y] -buffer_name $name]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    }
  }
  return [expr {$count * [llength $roots]}]
}

set ::unit_free_nets [dict create]
set free_roots [unit_free_roots $root_net]
set gate_means {}
foreach gate [lindex $levels 0] {
  set registers [unit_all_registers $gate]
  if {[llength $registers] >= 2} {
    lappend gate_means [list [unit_mean $registers] [$gate getName] [llength $registers]]
  }
}
set gate_means [lsort -real -decreasing -index 0 $gate_means]
lassign [lindex $gate_means 0] latest latest_gate
foreach entry [lrange $gate_means 0 4] {
  puts [format "Unit clocks: late gate %s (%d registers) at %.1f ps" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
foreach round {1 2} {
  set gap [expr {$latest - $reference}]
  if {$gap <= $unit_tolerance} {
    break
  }
  # The first round stops short, since a chain's real delay per buffer is only known after it
  set count [expr {max(1, int(floor(($round == 1 ? 0.8 : 1.0) * $gap / $unit_step)))}]
  incr inserted [unit_delay_roots $free_roots $count $unit_buffer free_clock_delay]
  unit_estimate
  set reference [unit_mean $free_registers]
  puts [format "Unit clocks: round %d, %d buffers at each of %d free roots; free registers now at %.1f ps, latest gate %s at %.1f ps" \
    $round $count [llength $free_roots] $reference $latest_gate $latest]
}

# Late gates fed one level up
# A gate whose registers come more than 20 ps after the free tree takes its clock from the input of the buffer
# that fed it, one stage earlier, and a gate still late after that one more stage. In the force unit the queue
# entries' gates spread over 90 ps behind the force gate's tree (run 027's placement), and adding delay to every
# other branch would move the whole top late.
set unit_late 20.0
set raised 0
foreach level [concat $levels $levels] {
  foreach gate $level {
    set registers [unit_all_registers $gate]
    if {[llength $registers] < 2 || [unit_mean $registers] - $reference <= $unit_late} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set feed [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $feed
    incr raised
  }
  unit_estimate
}
puts "Unit clocks: $raised late gates fed one level up"

set depth 0
# A gate is judged by all the registers behind it, nested gates' too, so that a gate whose nested trees come
# late is not delayed further for its own early registers.
foreach level $levels {
  incr depth
  # Two rounds a level: the second corrects what the first chain's real delay left
  foreach round {1 2} {
    set changed 0
    foreach gate $level {
      set registers [unit_all_registers $gate]
      if {[llength $registers] < 2} {
        continue
      }
      set mean [unit_mean $registers]
      set gap [expr {$reference - $mean}]
      if {$round == 1 && $gap < -$unit_tolerance} {
        puts [format "Unit clocks: %s (%d registers) at %.1f ps, %.1f ps after the free tree, left" \
          [$gate getName] [llength $registers] $mean [expr {-$gap}]]
      }
      if {$gap <= $unit_tolerance} {
        continue
      }
      set count [expr {max(1, int(floor($gap / $unit_step)))}]
      set box [$gate getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit_dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit_dbu}]
      for {set n 0} {$n < $count} {incr n} {
        set net [[$gate findITerm CLK] getNet]
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $unit_buffer \
          -load_pins [get_pins [$gate getName]/CLK] -location [list $x $y] -buffer_name unit_clock_delay]
        set buffer [sta::sta_to_db_inst $buffer]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        incr inserted
      }
      puts [format "Unit clocks: level %d round %d, %s (%d registers) at %.1f ps, %.1f ps before the free tree: %d buffers" \
        $depth $round [$gate getName] [llength $registers] $mean $gap $count]
      set changed 1
    }
    if {$changed} {
      unit_estimate
    }
  }
}

# Registers beside nested gates
# A gate with nested gates is balanced on all its registers, so the registers that hang on its own tree, beside
# the nested gates, stay early (the force gate's own registers by 60 ps, run 027's placement). Each branch of its
# tree that reaches only such registers takes a chain worth the gap to the free tree.
set ::unit_free_nets [dict create]
foreach gate [concat {*}$levels] {
  lassign [unit_sinks [unit_gate_output $gate]] registers nested
  if {![llength $nested] || [llength $registers] < 2} {
    continue
  }
  set gap [expr {$reference - [unit_mean $registers]}]
  if {$gap <= $unit_tolerance} {
    continue
  }
  set roots [unit_free_roots [unit_gate_output $gate]]
  set count [expr {max(1, int(floor($gap / $unit_step)))}]
  incr inserted [unit_delay_roots $roots $count $unit_buffer gate_register_delay]
  unit_estimate
  puts [format "Unit clocks: %s, %d registers beside its nested gates %.1f ps early: %d buffers at each of %d branches, now at %.1f ps" \
    [$gate getName] [llength $registers] $gap $count [llength $roots] [unit_mean $registers]]
}

# Result, gate by gate
set worst_early 0.0
set worst_late 0.0
foreach gate [concat {*}$levels] {
  set registers [unit_all_registers $gate]
  if {[llength $registers] < 2} {
    continue
  }
  set offset [expr {[unit_mean $registers] - $reference}]
  set worst_early [expr {min($worst_early, $offset)}]
  set worst_late [expr {max($worst_late, $offset)}]
}
puts [format "Unit clocks: %d buffers inserted; gate means now from %.1f to %+.1f ps of the free tree's %.1f ps" \
  $inserted $worst_early $worst_late $reference]
