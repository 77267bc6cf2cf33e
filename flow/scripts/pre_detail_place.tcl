# Setup repair before legalization, so that the placed timing shows what is left for the RTL and the tree stage.
# Hold waits for the clock tree.
estimate_parasitics -placement

# Cells moved after global placement leave long wires that the design repair of the last step never saw. The
# buffers that repair put on the nets they drive stay where the cells were: run 030 had the w link registers'
# outputs run 80 um back into the channel to such a buffer and on to the spine, 148 ps late at global route.
# Those more than 20 um from their driver go, and the repairs buffer the nets again from where the cells stand.
set moved {}
if {[info exists ::env(PLACE_AFTER_GLOBAL_TCL)] && $::env(PLACE_AFTER_GLOBAL_TCL) ne ""} {
  source $::env(PLACE_AFTER_GLOBAL_TCL)
  set moved $::placed_after_global
  set block [ord::get_db_block]
  set moved_names [dict create]
  foreach name $moved {
    dict set moved_names $name 1
  }
  set dbu [$block getDbUnitsPerMicron]
  set stranded [dict create]
  foreach name $moved {
    set cell [$block findInst $name]
    set cell_box [$cell getBBox]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set other_name [$inst getName]
        set box [$inst getBBox]
        set dx [expr {([$box xMin] + [$box xMax] - [$cell_box xMin] - [$cell_box xMax]) / 2.0}]
        set dy [expr {([$box yMin] + [$box yMax] - [$cell_box yMin] - [$cell_box yMax]) / 2.0}]
        set distance [expr {(abs($dx) + abs($dy)) / $dbu}]
        if {[regexp {(^|/)place[0-9]+$} $other_name] && [string match BUF* [[$inst getMaster] getName]] &&
            ![dict exists $moved_names $other_name] && $distance > 20} {
          dict set stranded $other_name 1
        }
      }
    }
  }
  if {[dict size $stranded]} {
    puts "Placement: [dict size $stranded] repair buffers over 20 um from the moved cells that drive them taken out"
    set cells {}
    foreach name [dict keys $stranded] {
      set cell [get_cells -quiet $name]
      if {![llength $cell]} {
        error "placement: no cell $name in the timing network"
      }
      lappend cells $cell
    }
    # remove_buffers without arguments takes every buffer out, the clock tree too
    remove_buffers {*}$cells
  }
  estimate_parasitics -placement
  repair_design_helper
}

repair_timing_helper -setup

# Moved cells are legalized where they stand and then fixed, so that the placement improvement keeps them there.
# The repair may have removed some of them.
if {[llength $moved]} {
  detailed_placement
  set block [ord::get_db_block]
  foreach name $moved {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus FIRM
    }
  }
}
