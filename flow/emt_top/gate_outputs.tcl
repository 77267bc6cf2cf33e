# Clock gate outputs
# An ICGx1 that drives a far branch of its tree is slow and its clock slew breaks the limit: in run 030 the send
# gate stood near the centre node and drove its nested gates' root 81 um south, 199 ps of slew and 83 ps of delay.
# Such a gate gets a BUFx16f beside it that drives the whole net. This comes before the gates' balancing: put
# after it, the buffer took the send engine's registers 60 ps ahead of the rest of the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_output_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set gate_outputs 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set gate_box [$gate getBBox]
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    set box [[$iterm getInst] getBBox]
    set distance [expr {(abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])) / double($dbu)}]
    if {$distance > 30} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  set name gate_output_[incr gate_outputs]
  set buffer [odb::dbInst_create $block $gate_output_master $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [$gate_box xMax] [$gate_box yMin]
  $buffer setPlacementStatus PLACED
  puts "Clock gate outputs: $name drives [llength $loads] loads of [$gate getName]"
}
puts "Clock gate outputs: $gate_outputs gates with a load over 30 um away took a buffer"
