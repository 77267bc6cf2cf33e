# Link registers of the e and w edges placed after global placement
# The e and w pins stand at mid-height in front of the middle channel, and their link units in the spine, 136 um
# across a tile column. With the registers packed into the channel beside their pins, the channel's mouths
# overflowed and the port wires and their hold buffers detoured, 880 ps late at global route (run 020). So each
# port buffer now stands in the channel right at its pin, and the register behind it, with the gates between,
# at the spine's edge at the pins' height. The wire between crosses the tile on M6 above the tile's own layers,
# and the register's hold buffers find room in the spine. The names of the moved cells are left in
# placed_after_global.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

source $::env(FLOW_DIR)/emt_top/link_trace.tcl
set ::placed_after_global {}

# Free stretches of a row between cells that do not move
proc ::row_gaps {row x0 x1 blocked} {
  set box [$row getBBox]
  set y [$box yMin]
  set spans {}
  foreach inst $blocked {
    set b [$inst getBBox]
    if {[$b yMax] > $y && [$b yMin] < [$box yMax] && [$b xMax] > $x0 && [$b xMin] < $x1} {
      lappend spans [list [$b xMin] [$b xMax]]
    }
  }
  set gaps {}
  set x [expr {max($x0, [$box xMin])}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left > $x} {
      lappend gaps [list $x $left]
    }
    set x [expr {max($x, $right)}]
  }
  set end [expr {min($x1, [$box xMax])}]
  if {$end > $x} {
    lappend gaps [list $x $end]
  }
  return $gaps
}

# Packs chains of cells into rows in order, at most a row's share of chains in each row and fewer where a row is
# short, from the side that the edge names (w: from the west end, e: from the east end), within x0 to x1. Chains
# that the shares leave over, where short rows took fewer, go in a second pass into the room left in any row.
proc ::pack_rows {chains rows edge x0 x1 blocked site_width} {
  set share [expr {int(ceil([llength $chains] / double([llength $rows])))}]
  set cells 0
  set flops 0
  set depth 0
  set start [expr {$edge eq "w" ? $x0 : $x1}]
  set next 0
  set packed {}
  foreach pass {1 2} {
    if {$pass == 2} {
      if {$next >= [llength $chains]} {
        break
      }
      set share [llength $chains]
      set blocked [concat $blocked $packed]
    }
    foreach row $rows {
      if {$next >= [llength $chains]} {
        break
      }
      set gaps [::row_gaps $row $x0 $x1 $blocked]
      if {$edge eq "e"} {
        set gaps [lreverse $gaps]
      }
      if {![llength $gaps]} {
        continue
      }
      set gap 0
      set cursor [expr {$edge eq "w" ? [lindex $gaps 0 0] : [lindex $gaps 0 1]}]
      set origin [[$row getBBox] xMin]
      set y [[$row getBBox] yMin]
      set taken 0
      while {$taken < $share && $next < [llength $chains]} {
        # The whole chain must fit in what is left of the row
        set spots {}
        set try_gap $gap
        set try_cursor $cursor
        foreach inst [lindex $chains $next] {
          set width [[$inst getMaster] getWidth]
          set x ""
          while {$try_gap < [llength $gaps]} {
            lassign [lindex $gaps $try_gap] left right
            if {$edge eq "w"} {
              set x [expr {$origin + $site_width * int(ceil(($try_cursor - $origin) / double($site_width)))}]
              if {$x + $width <= $right} {
                set try_cursor [expr {$x + $width}]
                break
              }
            } else {
              set x [expr {$origin + $site_width * int(floor(($try_cursor - $width - $origin) / double($site_width)))}]
              if {$x >= $left} {
                set try_cursor $x
                break
              }
            }
            set x ""
            incr try_gap
            if {$try_gap < [llength $gaps]} {
              set try_cursor [lindex $gaps $try_gap [expr {$edge eq "w" ? 0 : 1}]]
            }
          }
          if {$x eq ""} {
            break
          }
          lappend spots $inst $x
        }
        if {[llength $spots] != 2 * [llength [lindex $chains $next]]} {
          break
        }
        foreach {inst x} $spots {
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          lappend packed $inst
          lappend ::placed_after_global [$inst getName]
          set depth [expr {max($depth, abs($x - $start))}]
          incr cells
          if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr flops
          }
        }
        set gap $try_gap
        set cursor $try_cursor
        incr taken
        incr next
      }
    }
  }
  if {$next < [llength $chains]} {
    error "link register placement: [expr {[llength $chains] - $next}] chains found no room in [llength $rows] rows"
  }
  return [list $cells $flops $depth]
}

foreach edge {w e} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match "link_${edge}_*" [$bterm getName]]} {
      lappend pins [list [[[lindex [$bterm getBPins] 0] getBBox] yCenter] $bterm]
    }
  }
  set pins [lmap entry [lsort -integer -index 0 $pins] {lindex $entry 1}]
  set pin_y [expr {([[[lindex [[lindex $pins 0] getBPins] 0] getBBox] yCenter] + \
                    [[[lindex [[lindex $pins end] getBPins] 0] getBBox] yCenter]) / 2}]

  # The channel between the two tiles of the column in front of the pins
  set below ""
  set above ""
  set column_x ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "emt_tile"} {
      continue
    }
    set box [$inst getBBox]
    if {([$box xMax] < [$die xCenter]) != ($edge eq "w")} {
      continue
    }
    set column_x [expr {$edge eq "w" ? [$box xMax] : [$box xMin]}]
    if {[$box yMax] <= $pin_y && ($below eq "" || [$box yMax] > $below)} {
      set below [$box yMax]
    }
    if {[$box yMin] >= $pin_y && ($above eq "" || [$box yMin] < $above)} {
      set above [$box yMin]
    }
  }
  if {$below eq "" || $above eq ""} {
    error "link register placement: the $edge pins do not face a channel between two tiles"
  }
  set core_x [expr {$edge eq "w" ? [$core xMin] : [$core xMax]}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $below && [$box yMax] <= $above && [$box xMin] <= $core_x && [$box xMax] >= $core_x} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  if {![llength $rows]} {
    error "link register placement: the channel in front of the $edge pins holds no rows"
  }

  # Rows at the spine's edge around the pins' height, which start past the tiles' row halo of 2 um
  set spine_x [expr {$column_x + ($edge eq "w" ? 1 : -1) * round(4.0 * $dbu)}]
  set spine_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $spine_x && [$box xMax] >= $spine_x} {
      lappend spine_rows [list [expr {abs([$box yMin] - $pin_y)}] [$box yMin] $row]
    }
  }
  if {![llength $spine_rows]} {
    error "link register placement: no row at the spine's edge beside the $edge pins"
  }

  # Chains of cells from each pin to its register, in pin order: the port buffer first
  set buffers {}
  set chains {}
  set taken {}
  foreach bterm $pins {
    set chain {}
    foreach inst [::link_register_cells $bterm] {
      if {![dict exists $taken [$inst getName]]} {
        dict set taken [$inst getName] 1
        lappend chain $inst
      }
    }
    if {[llength $chain] && ![string match SDFH* [[[lindex $chain 0] getMaster] getName]]} {
      lappend buffers [list [lindex $chain 0]]
      set chain [lrange $chain 1 end]
    }
    lappend chains $chain
  }

  # The design repair's repeaters between the port buffer and the register served the wire to where global
  # placement had left the register. Packed beside it at the spine's edge they drive nothing farther and only
  # push the registers deeper into the spine (run 036c: 237 gates and repeaters of the w link, registers up to
  # 35.0 um past the tile column), so they are removed, and the design repair after this placement buffers the
  # channel wire where it needs it.
  set repeaters {}
  set kept {}
  foreach chain $chains {
    set rest {}
    foreach inst $chain {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend repeaters $inst
      } else {
        lappend rest $inst
      }
    }
    lappend kept $rest
  }
  set chains $kept
  set names {}
  foreach inst $repeaters {
    set cell [sta::find_instance [$inst getName]]
    if {$cell eq "NULL" || $cell eq ""} {
      error "link register placement: no timing instance for [$inst getName]"
    }
    lappend names [get_full_name $cell]
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "Link register placement: [llength $names] repeaters removed from the $edge chains"

  # Cells that stay put: taps and macros
  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![dict exists $taken [$inst getName]]} {
      lappend blocked $inst
    }
  }

  # Enough spine rows nearest the pins' height for the chains at a third of the depth's area, in height order
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set chain_width 0
  foreach chain $chains {
    foreach inst $chain {
      incr chain_width [[$inst getMaster] getWidth]
    }
  }
  set depth [expr {round(12.0 * $dbu)}]
  set count [expr {min([llength $spine_rows], int(ceil(3.0 * $chain_width / $depth)))}]
  set spine_rows [lrange [lsort -integer -index 0 $spine_rows] 0 [expr {$count - 1}]]
  set spine_rows [lmap entry [lsort -integer -index 1 $spine_rows] {lindex $entry 2}]

  set placed [::pack_rows $buffers $rows $edge [expr {min($core_x, $column_x)}] [expr {max($core_x, $column_x)}] $blocked $site_width]
  lassign $placed cells flops depth_buffers
  set reach [expr {($edge eq "w" ? 1 : -1) * 4 * $depth}]
  set placed [::pack_rows $chains $spine_rows $edge [expr {min($column_x, $column_x + $reach)}] \
    [expr {max($column_x, $column_x + $reach)}] $blocked $site_width]
  lassign $placed spine_cells spine_flops spine_depth
  puts [format "Link register placement: %d port buffers of the %s link in %d channel rows, and %d cells, %d of them registers, in %d spine rows up to %.1f um from the spine's edge." \
    $cells $edge [llength $rows] $spine_cells $spine_flops [llength $spine_rows] [expr {$spine_depth / double($dbu)}]]
}

# Link registers of the n and s edges
# Their pins stand in the middle of the spine's ends. The chains, each a port buffer and its register with the
# gates between, are dealt in pin order to the rows nearest the edge in turn, and each goes as close to its pin's
# x as the chains already in its row allow. The paths from there to the link units take the rest of the cycle.
proc ::place_chain {chain row x0 x1 target cursor blocked site_width} {
  set width 0
  foreach inst $chain {
    incr width [[$inst getMaster] getWidth]
  }
  set origin [[$row getBBox] xMin]
  foreach gap [::row_gaps $row [expr {max($x0, $cursor)}] $x1 $blocked] {
    lassign $gap left right
    set x [expr {max($left, $target)}]
    set x [expr {$origin + $site_width * int(ceil(($x - $origin) / double($site_width)))}]
    if {$x + $width <= $right} {
      set y [[$row getBBox] yMin]
      foreach inst $chain {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        lappend ::placed_after_global [$inst getName]
        incr x [[$inst getMaster] getWidth]
      }
      return $x
    }
  }
  return ""
}

foreach edge {n s} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match "link_${edge}_*" [$bterm getName]]} {
      lappend pins [list [[[lindex [$bterm getBPins] 0] getBBox] xCenter] $bterm]
    }
  }
  set pins [lsort -integer -index 0 $pins]
  set x0 [expr {[lindex $pins 0 0] - round(10.0 * $dbu)}]
  set x1 [expr {[lindex $pins end 0] + round(10.0 * $dbu)}]

  # Rows that span the pins, nearest the edge first
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {$edge eq "n"} {
    set rows [lreverse $rows]
  }
  set rows [lmap entry $rows {lindex $entry 1}]

  set chains {}
  set taken {}
  set chain_width 0
  foreach entry $pins {
    set chain {}
    foreach inst [::link_register_cells [lindex $entry 1]] {
      if {![dict exists $taken [$inst getName]]} {
        dict set taken [$inst getName] 1
        lappend chain $inst
        incr chain_width [[$inst getMaster] getWidth]
      }
    }
    lappend chains [list [lindex $entry 0] $chain]
  }

  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![dict exists $taken [$inst getName]]} {
      lappend blocked $inst
    }
  }

  # Rows in use at about 70% of the pins' span
  set count [expr {max(2, int(ceil($chain_width / (0.7 * ($x1 - $x0 - round(20.0 * $dbu))))))}]
  if {$count > [llength $rows]} {
    error "link register placement: the $edge chains need $count rows at the edge, [llength $rows] span the pins"
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set cursors [lrepeat $count $x0]
  set edge_y [expr {$edge eq "n" ? [$core yMax] : [$core yMin]}]
  set cells 0
  set farthest 0
  set index 0
  foreach entry $chains {
    lassign $entry pin_x chain
    if {![llength $chain]} {
      continue
    }
    set width 0
    foreach inst $chain {
      incr width [[$inst getMaster] getWidth]
    }
    set target [expr {$pin_x - $width / 2}]
    set end ""
    for {set try 0} {$try < $count && $end eq ""} {incr try} {
      set slot [expr {($index + $try) % $count}]
      set row [lindex $rows $slot]
      set end [::place_chain $chain $row $x0 $x1 $target [lindex $cursors $slot] $blocked $site_width]
    }
    if {$end eq ""} {
      error "link register placement: no room for the chain of the $edge pin at x [expr {$pin_x / double($dbu)}] um"
    }
    lset cursors $slot $end
    set farthest [expr {max($farthest, abs($end - $width / 2 - $pin_x) + abs([[$row getBBox] yCenter] - $edge_y))}]
    incr cells [llength $chain]
    incr index
  }
  puts [format "Link register placement: %d cells of the %s link in %d rows at the edge, each chain within %.1f um of its pin." \
    $cells $edge $count [expr {$farthest / double($dbu)}]]
}
