# Cells from a port's net to the first register, forward for inputs and backward for outputs.
# After global placement a port reaches its register through a port buffer and the repeaters that the
# design repair and the timing-driven placement put on the long wire, so the walk goes up to eight cells deep.
proc ::link_register_cells {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        lappend found $inst
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  set flops [lsearch -all -inline -glob [lmap inst $found {[$inst getMaster] getName}] SDFH*]
  if {[llength $flops] != 1} {
    error "link registers: [$bterm getName] reaches [llength $flops] registers within eight cells, expected 1"
  }
  return $found
}
