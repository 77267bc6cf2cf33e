# Keep-out beside the spine, after macro placement
# Global placement spread about a tenth of the top's cell area evenly along the end rows and the tile channels, up
# to 125 um from the spine (run 035), and paths through those cells crossed the die and back. Soft blockages keep
# global placement within 20 um of the spine's sides, except in front of the e and w pins in the middle channel,
# where the port buffers stand; repair and tree buffers may still be legalized there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keep_margin 20.0
set pin_zone 20.0

# Spine and middle channel from the placed tiles
set spine_west -1
set spine_east -1
set lows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "emt_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xCenter]} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } elseif {$spine_east < 0 || [$box xMin] < $spine_east} {
    set spine_east [$box xMin]
  }
  lappend lows [list [$box yMin] [$box yMax]]
}
if {[llength $lows] != 8 || $spine_west < 0 || $spine_east < 0} {
  error "keep-out: expected eight tiles in two columns"
}
set rows [lsort -unique -integer -index 0 $lows]
if {[llength $rows] != 4} {
  error "keep-out: expected four tile rows, found [llength $rows]"
}
set middle_low [lindex $rows 1 1]
set middle_high [lindex $rows 2 0]

proc ::keep_out {block x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
set margin [expr {round($keep_margin * $dbu)}]
set zone [expr {round($pin_zone * $dbu)}]
set west_edge [expr {$spine_west - $margin}]
set east_edge [expr {$spine_east + $margin}]
::keep_out $block [$core xMin] [$core yMin] $west_edge $middle_low
::keep_out $block [$core xMin] $middle_high $west_edge [$core yMax]
::keep_out $block [expr {[$core xMin] + $zone}] $middle_low $west_edge $middle_high
::keep_out $block $east_edge [$core yMin] [$core xMax] $middle_low
::keep_out $block $east_edge $middle_high [$core xMax] [$core yMax]
::keep_out $block $east_edge $middle_low [expr {[$core xMax] - $zone}] $middle_high
puts [format "Keep-out: soft blockages beyond %.1f and %.1f um, middle channel %.3f to %.3f um open within %.1f um of the core's sides" \
        [expr {$west_edge / double($dbu)}] [expr {$east_edge / double($dbu)}] \
        [expr {$middle_low / double($dbu)}] [expr {$middle_high / double($dbu)}] $pin_zone]
