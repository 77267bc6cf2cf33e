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
set unit_step 25.0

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

# Nested gates fed from a small tree of their own
# The builder hangs the nested gates of a unit on the unit gate's tree with its registers, and in the force unit
# that tree spans the whole spine (queues from y = 28 to 229 um): on run 027's placement the queue entry gates took
# their clock 80 to 150 ps after the force gate, 40 ps apart from queue to queue. A gate with eight or more nested
# gates now feeds them itself: a root buffer beside the gate, a branch buffer for the groups north and for those
# south of it, and a buffer at each group of entry gates (one module). Buffers of the old tree left without loads go.
set unit_group_cell BUFx8_ASAP7_75t_SL
set unit_branch_cell BUFx12_ASAP7_75t_SL

proc unit_centre {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc unit_feed {net loads cell location name} {
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
    -load_pins [lmap inst $loads {get_pins [$inst getName]/CLK}] -location $location -buffer_name $name]
  set output [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
  $output setSigType CLOCK
  return $output
}

proc unit_remove_unloaded {names} {
  set removed 0
  while {[llength $names]} {
    set names [lassign $names name]
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
  }
  return $removed
}

# A group is the deepest module that holds at least four of the nested gates
proc unit_groups {gates} {
  set counts [dict create]
  foreach gate $gates {
    set parts [split [$gate getName] /]
    for {set k 1} {$k < [llength $parts]} {incr k} {
      dict incr counts [join [lrange $parts 0 $k-1] /]
    }
  }
  set groups [dict create]
  foreach gate $gates {
    set parts [split [$gate getName] /]
    set key [lindex $parts 0]
    for {set k [expr {[llength $parts] - 1}]} {$k >= 1} {incr k -1} {
      set prefix [join [lrange $parts 0 $k-1] /]
      if {[dict get $counts $prefix] >= 4} {
        set key $prefix
        break
      }
    }
    dict lappend groups $key $gate
  }
  return $groups
}

set fed 0
set removed 0
set unit_gates {}
foreach inst [$unit_block getInsts] {
  if {[unit_is_gate $inst]} {
    lappend unit_gates $inst
  }
}
foreach inst $unit_gates {
  set nested [lindex [unit_sinks [unit_gate_output $inst]] 1]
  if {[llength $nested] < 8} {
    continue
  }
  set output [unit_gate_output $inst]
  set old {}
  foreach gate $nested {
    set clock_pin [$gate findITerm CLK]
    lappend old [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect $output
  }
  # insert_buffer refuses to work on a netlist edited since the last estimate
  estimate_parasitics -placement
  set groups [unit_groups $nested]
  lassign [unit_centre [list $inst]] gate_x gate_y
  set root [unit_feed $output $nested $unit_branch_cell [list $gate_x $gate_y] nested_clock_root]
  set sides [dict create]
  dict for {group gates} $groups {
    lassign [unit_centre $gates] x y
    dict lappend sides [expr {$y >= $gate_y ? "north" : "south"}] [list $gates $x $y]
  }
  dict for {side entries} $sides {
    set loads [concat {*}[lmap entry $entries {lindex $entry 0}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
    set branch [unit_feed $root $loads $unit_branch_cell [list $x $y] nested_clock_branch]
    foreach entry $entries {
      lassign $entry gates x y
      unit_feed $branch $gates $unit_group_cell [list $x $y] nested_clock_group
    }
  }
  incr removed [unit_remove_unloaded [lsort -unique $old]]
  incr fed
  puts [format "Unit clocks: %s feeds its %d nested gates in %d groups through its own tree" \
    [$inst getName] [llength $nested] [dict size $groups]]
}
puts "Unit clocks: $fed gates feed their nested gates, $removed buffers of the old trees removed"

# Entry trees in two levels
# Below a small gate (a queue or link entry, under 128 registers) the builder puts a buffer beside the gate and
# two more levels of buffers, about 60 ps from the gate to the leaf buffers. The leaf buffers now hang from the
# first buffer, which becomes a BUFx12, and the middle level goes.
set unit_entry_cell BUFx12_ASAP7_75t_SL

proc unit_is_dummy {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq "NULL"}]
}

# Buffers below a net: the leaves (driving a register) and the rest
proc unit_tree_buffers {net} {
  set leaves {}
  set middle {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [unit_clock_output $inst]
    if {$output eq "NULL" || [unit_is_gate $inst]} {
      continue
    }
    set direct 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]]} {
        set direct 1
      }
    }
    lassign [unit_tree_buffers $output] below_leaves below_middle
    if {$direct} {
      lappend leaves $inst
    } else {
      lappend middle $inst
    }
    lappend leaves {*}$below_leaves
    lappend middle {*}$below_middle
  }
  return [list $leaves $middle]
}

set flattened 0
set removed 0
foreach gate $unit_gates {
  set output [unit_gate_output $gate]
  lassign [unit_sinks $output] registers nested
  if {[llength $nested] || [llength $registers] >= 128} {
    continue
  }
  set first {}
  set direct 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[unit_clock_output $inst] ne "NULL"} {
      lappend first $inst
    } elseif {![unit_is_dummy $inst]} {
      incr direct
    }
  }
  if {[llength $first] != 1 || $direct} {
    continue
  }
  set root [lindex $first 0]
  set root_net [unit_clock_output $root]
  lassign [unit_tree_buffers $root_net] leaves middle
  if {![llength $middle]} {
    continue
  }
  set old {}
  foreach leaf $leaves {
    set pin [$leaf findITerm A]
    if {[$pin getNet] ne $root_net} {
      lappend old [[$pin getNet] getName]
      $pin disconnect
      $pin connect $root_net
    }
  }
  # Builder's dummy loads on the middle level go with it
  foreach inst $middle {
    foreach iterm [[unit_clock_output $inst] getITerms] {
      if {[$iterm isInputSignal] && [unit_is_dummy [$iterm getInst]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  incr removed [unit_remove_unloaded [lsort -unique $old]]
  if {[[$root getMaster] getName] ne $unit_entry_cell} {
    $root swapMaster [[ord::get_db] findMaster $unit_entry_cell]
  }
  incr flattened
}
puts "Unit clocks: $flattened entry trees in two levels, $removed middle buffers removed"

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
set free_step $unit_step
foreach round {1 2} {
  set gap [expr {$latest - $reference}]
  if {$gap <= $unit_tolerance} {
    break
  }
  # The first round stops short, and the second counts with the delay per buffer that the first showed
  set count [expr {$round == 1 ? max(1, int(floor(0.8 * $gap / $free_step))) : int(round($gap / $free_step))}]
  if {$count == 0} {
    break
  }
  incr inserted [unit_delay_roots $free_roots $count $unit_buffer free_clock_delay]
  unit_estimate
  set previous $reference
  set reference [unit_mean $free_registers]
  set free_step [expr {max(5.0, ($reference - $previous) / $count)}]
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
    # A gate on a nested gates' tree stays, since the level above carries a whole group of gates
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
        [string match *nested_clock_* [$driver getName]]} {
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
      set count [expr {$round == 1 ? max(1, int(floor($gap / $unit_step))) : int(round($gap / $unit_step))}]
      if {$count == 0} {
        continue
      }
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
