# Unit clock trees balanced to the free register tree, before timing repair
# The tree builder balances the trees behind the top's clock gates coarsely. At global route of run 022 the
# registers behind the region-table, force and feeder gates took their clock 15 to 65 ps before the free register
# tree that drives most of their inputs, and the paths into them held the worst setup misses (-50.2, -48.5 and
# -34.3 ps), while a chain that crossed from the send engine's queue (632 ps) into the e link receiver (728 ps)
# held the worst hold miss. Each gate whose own registers reach their clock on average more than 10 ps before the
# free registers' mean, at the slow corner with placement parasitics, takes a chain of buffers at its clock pin
# worth the difference. Gates nested under another gate are judged after it, so they see its new delay. A gate
# whose registers come late is only reported: a later free tree would need its delay cells taken out.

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
set reference [unit_mean $free_registers]
puts [format "Unit clocks: %d free registers at %.1f ps on average, %d gates in %d levels" \
  [llength $free_registers] $reference [llength [concat {*}$levels]] [llength $levels]]

set inserted 0
set depth 0
foreach level $levels {
  incr depth
  # Two rounds a level: the second corrects what the first chain's real delay left
  foreach round {1 2} {
    set changed 0
    foreach gate $level {
      set registers [lindex [unit_sinks [unit_gate_output $gate]] 0]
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

# Result, gate by gate
set worst_early 0.0
set worst_late 0.0
foreach gate [concat {*}$levels] {
  set registers [lindex [unit_sinks [unit_gate_output $gate]] 0]
  if {[llength $registers] < 2} {
    continue
  }
  set offset [expr {[unit_mean $registers] - $reference}]
  set worst_early [expr {min($worst_early, $offset)}]
  set worst_late [expr {max($worst_late, $offset)}]
}
puts [format "Unit clocks: %d buffers inserted; gate means now from %.1f to %+.1f ps of the free tree's %.1f ps" \
  $inserted $worst_early $worst_late $reference]
