# Scan stitch: after global placement, the SDFH flops are joined into chains by location.
# A chain starts at scan_in[k] and ends at scan_out[k], where scan_out[k] is still tied low from the RTL.
# Each chain runs out from the scan pins along one lane and back along the next, so both ends stay near the pins.
# SDFH has only QN, so every stage inverts: a chain of odd length inverts as a whole, and the chain list
# written beside the database gives each chain's order and polarity.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::scan_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::scan_pins {inst output} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ::scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::scan_gated {inst} {
  set driver [::scan_driver [[$inst findITerm CLK] getNet]]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

proc ::scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walks back from an output port through buffers to a tie cell; returns the tied sink and the tie, or nothing.
proc ::scan_tied_sink {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [::scan_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return [list $sink $inst]
    }
    if {![::scan_is_buffer $inst]} {
      return {}
    }
    set sink [lindex [::scan_pins $inst 0] 0]
    set net [$sink getNet]
  }
  return {}
}

# Chains to stitch
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set tied [::scan_tied_sink $bterm]
  if {![llength $tied]} {
    continue
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} {
    error "scan stitch: scan_out\[$index\] has no scan_in\[$index\]"
  }
  lappend chains [list $index $scan_in $bterm {*}$tied]
}
set chains [lsort -integer -index 0 $chains]
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  error "scan stitch: found [llength $chains] tied scan outputs, expected $::env(SCAN_CHAINS)"
}

# Flops not yet in a chain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend flops [list $inst {*}[::scan_centre $inst]]
  }
}
if {[llength $flops] < [llength $chains]} {
  error "scan stitch: [llength $flops] scan flops for [llength $chains] chains"
}

# The lanes run away from the edge that holds the scan pins
set die [$block getDieArea]
lassign [::scan_centre [lindex $chains 0 1]] pin_x pin_y
if {$pin_x <= [$die xMin] || $pin_x >= [$die xMax]} {
  set away 1
  set across 2
  set outward [expr {$pin_x <= [$die xMin] ? 1 : -1}]
} else {
  set away 2
  set across 1
  set outward [expr {$pin_y <= [$die yMin] ? 1 : -1}]
}
set band [expr {4 * $dbu}]

# Split across the lanes, one share per chain, lowest chain first
set flops [lsort -integer -index $across $flops]
set count [llength $chains]
set total [llength $flops]
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# chain scan_in scan_out flops polarity, then the flops in shift order"
for {set chain 0} {$chain < $count} {incr chain} {
  lassign [lindex $chains $chain] index scan_in scan_out sink tie
  set share [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

  # Out along the first lane and back along the second, serpentine inside each band
  set half [expr {[llength $share] / 2}]
  set order {}
  foreach lane [list [lrange $share 0 [expr {$half - 1}]] [lrange $share $half end]] direction [list $outward [expr {-$outward}]] {
    set keyed {}
    foreach flop $lane {
      set step [expr {$direction * [lindex $flop $away] / $band}]
      set turn [expr {($step % 2) ? -1 : 1}]
      lappend keyed [list $step [expr {$turn * [lindex $flop $across]}] [lindex $flop 0]]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }

  # At the top, the flops under one clock gate follow each other, in the order in which the lanes first reach
  # their gate. The unit trees there run up to 100 ps apart from the free register tree at FF, and a chain that
  # crossed between them at every few flops left 2,543 scan inputs missing hold after the tree (run 021).
  if {[info exists ::env(SCAN_STITCH_BY_CLOCK)] && $::env(SCAN_STITCH_BY_CLOCK)} {
    set groups [dict create]
    foreach inst $order {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [concat {*}[dict values $groups]]
  }

  # The chain ends on the nearest flop with a synchronous reset, so scan_out is known once reset has acted.
  # Yosys names a flop whose reset waits for its enable $_SDFFCE_, and one of those left the top's scan_out[16]
  # unknown through reset (run 018), so only $_SDFF_ and $_SDFFE_ flops qualify.
  # At the top, a flop behind a unit clock gate takes its reset one edge after the free registers, because the
  # gate's enable is registered, and a chain that ended there left scan_out unknown for a cycle (run 021). There
  # the chain ends on the nearest such flop on the free clock.
  set free_only [expr {[info exists ::env(SCAN_STITCH_BY_CLOCK)] && $::env(SCAN_STITCH_BY_CLOCK)}]
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $order $position]
    set name [$inst getName]
    if {$free_only && [::scan_gated $inst]} {
      continue
    }
    if {[string match {*$_SDFF_*} $name] || [string match {*$_SDFFE_*} $name]} {
      break
    }
  }
  if {$position < 0} {
    error "scan stitch: chain $index holds no flop with a synchronous reset[expr {$free_only ? { on the free clock} : {}}]"
  }
  set last [lindex $order $position]
  set order [concat [lreplace $order $position $position] [list $last]]

  # Input port, possibly behind its port buffer
  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $input_net
  }
  set loads [::scan_loads $input_net]
  if {[llength $loads] == 1 && [::scan_is_buffer [[lindex $loads 0] getInst]]} {
    set buffer [[lindex $loads 0] getInst]
    set input_net [[lindex [::scan_pins $buffer 1] 0] getNet]
  }

  # Stitch
  set previous $input_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # Output port: the last QN replaces the tie. Where no port buffer stands in front of the pin, we add one, since
  # the last flop's QN also drives functional logic.
  set tied_net [$sink getNet]
  $sink disconnect
  if {[string match *dbBTerm* $sink]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    lassign [::scan_centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $port_net
  }
  $sink connect $previous
  if {[llength [$tied_net getITerms]] == 1 && ![llength [$tied_net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied_net
  }

  set polarity [expr {[llength $order] % 2 ? "inverting" : "non-inverting"}]
  puts $list_file "chain $index scan_in\[$index\] scan_out\[$index\] [llength $order] $polarity"
  foreach inst $order {
    puts $list_file [$inst getName]
  }
  set crossings 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    if {[[[[lindex $order $position] findITerm CLK] getNet] getName] ne [[[[lindex $order [expr {$position - 1}]] findITerm CLK] getNet] getName]} {
      incr crossings
    }
  }
  puts "Scan stitch: chain $index has [llength $order] flops ($polarity), $crossings changes of clock net."
}
close $list_file
