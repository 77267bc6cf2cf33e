# n and s link output registers held beside their pins through global placement.
#
# Global placement otherwise puts each n and s output register where its data and selects meet, and the placement
# after it (link_register_placement.tcl) moves the register to the spine's end row at its pin, leaving the
# transmitter behind. In run 035g the n transmitter's relay queue and credit logic stood at the south end, beside
# the s receiver that fills it, so the credit and ready flops at the north pins reached the output registers there
# through the length of the spine twice: -72.5 ps after the tree.
#
# Before global placement (PRE_GLOBAL_PLACE_TCL) each transmitter register that drives an n or s link output
# (valid, head and data) is fixed in the core rows nearest its pin, at the pin's x, so that the placer draws its
# transmitter towards that end. The registers are movable again after global placement (post_global_place.tcl of
# this level), and link_register_placement.tcl packs them beside their pins as before.

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::link_output_anchors {}

# core rows from each end, nearest first
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set rows_south [lmap entry [lrange $rows 0 5] {lindex $entry 1}]
set rows_north [lmap entry [lreverse [lrange $rows end-5 end]] {lindex $entry 1}]

foreach edge {n s} {
  set edge_rows [expr {$edge eq "n" ? $rows_north : $rows_south}]
  set index 0
  foreach bterm [$block getBTerms] {
    if {![regexp "^link_${edge}_out_(data|head|valid)" [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {DFF|SDF} [[$driver getMaster] getName]]} {
      error "link output anchors: [$bterm getName] is not driven by a register"
    }
    set pin_box [$bterm getBBox]
    set row [lindex $edge_rows [expr {$index % [llength $edge_rows]}]]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + $site_width * int(round(([$pin_box xMin] - $origin) / double($site_width)))}]
    $driver setLocation $x [[$row getBBox] yMin]
    $driver setPlacementStatus FIRM
    lappend ::link_output_anchors $driver
    incr index
  }
}
puts "link output anchors: [llength $::link_output_anchors] n and s output registers held at their pins"
