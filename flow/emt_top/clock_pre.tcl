# Memory clock pins off the tree
# The tree builder puts memories and tiles on one macro tree and clocks the memories well before the registers
# that read them. We take the memory clock pins off the clock net for the build, and memory_clocks.tcl hangs
# them on the register tree afterwards.

set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
if {[llength $::memory_clock_pins] != 15} {
  error "memory clocks: found [llength $::memory_clock_pins] memory clock pins on clock nets, expected 15"
}
puts "Memory clocks: [llength $::memory_clock_pins] pins taken off the tree for its build."

# Tile clock pins off the tree
# The tiles hang from a balanced trunk of their own (clock_trunk.tcl), so the tree builder sees only the top's
# registers and clock gates.
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend ::tile_clock_pins [$inst getName]
    $iterm disconnect
  }
}
if {[llength $::tile_clock_pins] != 8} {
  error "tile clocks: found [llength $::tile_clock_pins] tile clock pins on the clock net, expected 8"
}
puts "Tile clocks: [llength $::tile_clock_pins] pins taken off the tree for its build."
