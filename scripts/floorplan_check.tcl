# Holds a placed or routed level to the floorplan and scan targets: outline, utilization, keep-outs, pin sides,
# link registers, macro orientation, scan chains and routing layers. It runs in the flow's environment (make check-tile or
# check-top in flow/), so the settings that it reads are the ones that built the database.

set design $::env(DESIGN_NAME)
if {$design ni {emt_tile emt_top}} {
  error "floorplan check: no targets for $design"
}

# Targets
set aspect_target 1.6
# The tile's core is 1.6:1 within 2%, since both sides of the outline snap down to the track and row grids
# under the die-area goal (1.581:1 at 125.712 x 79.92 um).
set aspect_tolerance 0.02
set bump_pitch 50.0
set channel_limit 10.0
# An n or s link register stands near its pin row. An e or w register stands at the spine's edge across its tile
# column, within the same reach of that edge and of the pins' height.
set link_register_reach 15.0
set utilization_limit [dict get {emt_tile 60.0 emt_top 52.0} $design]
set tile_pin_layer M4
set scan_chains 2

# Routing target from the locked limits
set limits_file $::env(PROJECT_DIR)/signoff/$design.limits.toml
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M\d)"} $limits -> top_layer]} {
  error "floorplan check: no routing top_layer in $limits_file"
}

# The latest database of the level, unless one is named
set database ""
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(RESULTS_DIR)/$::env(CHECK_ODB)
} else {
  foreach stage {6_final 5_route 4_cts 3_place 3_3_place_gp} {
    if {[file exists $::env(RESULTS_DIR)/$stage.odb]} {
      set database $::env(RESULTS_DIR)/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  error "floorplan check: no placed database of $design"
}
read_db $database
puts "floorplan check: $design from [file tail $database]"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc ::verdict {item ok detail} {
  puts "floorplan check: [expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc ::um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Layers that a routed signal wire uses
proc ::wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    dict set layers [[$decoder getLayer] getName] 1
  }
  return [dict keys $layers]
}

proc ::pin_box {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

# The pin, net driver or buffer input one step upstream of an input pin; NULL at a port or an open input
proc ::upstream {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

# The register behind a link pin, reached through buffers alone: forward from an input to the D of exactly one
# scan flop, back from an output to a scan flop's QN. Returns the register and an empty reason, or no register and
# the first other cell on the way. A routed input can pass a chain of a dozen hold buffers (run 027).
proc ::link_register {bterm} {
  if {[$bterm getIoType] eq "INPUT"} {
    set registers {}
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend nets [$other getNet]
            }
          }
        } elseif {[string match SDFH* $master] && $pin eq "D"} {
          lappend registers $inst
        } else {
          return [list "" "[$inst getName] ($master) pin $pin"]
        }
      }
    }
    if {[llength $registers] != 1} {
      return [list "" "[llength $registers] registers"]
    }
    return [list [lindex $registers 0] ""]
  }

  # The scan flop has only QN, so an output register holds the complement and needs no inverter.
  set net [$bterm getNet]
  for {set level 0} {$level < 32} {incr level} {
    set driver NULL
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
    }
    if {$driver eq "NULL"} {
      return [list "" "no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      return [list $inst ""]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [list "" "[$inst getName] ($master) pin $pin"]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list "" "more than 32 buffers"]
}

proc ::is_iterm {object} {
  return [string match *_p_odb__dbITerm $object]
}

# Walks back through buffers from an input pin or output port to the first other driver
proc ::source_of {object} {
  if {![::is_iterm $object]} {
    set net [$object getNet]
    set driver NULL
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
    }
  } else {
    set driver [::upstream $object]
  }
  while {[::is_iterm $driver] && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set driver [::upstream $input]
  }
  return $driver
}

# Outline
set width [::um [$die dx]]
set height [::um [$die dy]]
if {$design eq "emt_tile"} {
  set core_box [$block getCoreArea]
  set aspect [expr {double([$core_box dx]) / [$core_box dy]}]
  ::verdict outline [expr {abs($aspect / $aspect_target - 1) <= $aspect_tolerance}] \
    [format "%.3f x %.3f um, core %.3f:1 against %.1f:1" $width $height $aspect $aspect_target]
} else {
  set whole [expr {abs($width / $bump_pitch - round($width / $bump_pitch)) < 1e-6}]
  ::verdict outline [expr {$width == $height && $whole}] \
    [format "%.3f x %.3f um, square in whole %.0f um bump pitches" $width $height $bump_pitch]
}

# Instances by kind
set cells {}
set macros {}
set tiles {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] eq "emt_tile"} {
      lappend tiles $inst
    } else {
      lappend memories $inst
    }
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}
set cell_area 0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [::um [$master getWidth]] * [::um [$master getHeight]]}]
}

# Utilization: tile cells over the tile core, or top cells and SRAMs over the spine
if {$design eq "emt_tile"} {
  set area [expr {[::um [$core dx]] * [::um [$core dy]]}]
  set used $cell_area
  set what "cells over the core"
} else {
  set spine_west [$core xMin]
  set spine_east [$core xMax]
  foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box xMax] < [$die xCenter]} {
      set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
      set spine_east [expr {min($spine_east, [$box xMin])}]
    }
  }
  set area [expr {[::um [expr {$spine_east - $spine_west}]] * [::um [$core dy]]}]
  set used $cell_area
  foreach inst $memories {
    set master [$inst getMaster]
    set used [expr {$used + [::um [$master getWidth]] * [::um [$master getHeight]]}]
  }
  set what "cells and SRAMs over the spine"
}
set utilization [expr {100.0 * $used / $area}]
::verdict utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% (%.0f of %.0f um2, %s, %d cells), limit %.0f%%" $utilization $used $area $what [llength $cells] $utilization_limit]

# Keep-outs: no cell outside the core, in a tile channel or within a macro's halo
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend intruders "[$inst getName] unplaced"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend intruders "[$inst getName] outside the core"
    continue
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
      lappend intruders "[$inst getName] in the halo of [$macro getName]"
      break
    }
  }
}
::verdict keep-outs [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lrange $intruders 0 2]" : "no cell outside the core or inside a macro halo"}]

# Tile columns and channels
if {$design eq "emt_top"} {
  set numbered {}
  foreach tile $tiles {
    if {![regexp {u_tile_(\d+)$} [$tile getName] -> number]} {
      ::verdict tiles 0 "[$tile getName] has no tile number"
      continue
    }
    dict set numbered $number $tile
  }
  ::verdict tiles [expr {[lsort -integer [dict keys $numbered]] eq {0 1 2 3 4 5 6 7}}] "numbers [lsort -integer [dict keys $numbered]]"
  set channels {}
  set wrong {}
  foreach column {0 1} orient {MY R0} {
    set previous ""
    foreach row {0 1 2 3} {
      set number [expr {4 * $column + $row}]
      if {![dict exists $numbered $number]} {
        continue
      }
      set tile [dict get $numbered $number]
      set box [$tile getBBox]
      set west_side [expr {[$box xMin] + [$box xMax] < 2 * [$die xCenter]}]
      if {[$tile getOrient] ne $orient || $west_side != ($column == 0)} {
        lappend wrong "u_tile_$number [$tile getOrient]"
      }

      # The pin edge faces the spine
      set clock [[$tile findITerm clk] getBBox]
      set facing [expr {$column == 0 ? [$clock xMax] == [$box xMax] : [$clock xMin] == [$box xMin]}]
      if {!$facing} {
        lappend wrong "u_tile_$number pins away from the spine"
      }
      if {$previous ne ""} {
        lappend channels [::um [expr {[$box yMin] - [[$previous getBBox] yMax]}]]
      }
      set previous $tile
    }
  }
  ::verdict tile-orientation [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? $wrong : "west column MY, east column R0, south to north, pins toward the spine"}]
  set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
  set narrowest [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : 0}]
  ::verdict channels [expr {[llength $channels] == 6 && $narrowest > 0 && $widest <= $channel_limit}] \
    [format "%d channels from %.3f to %.3f um, limit %.0f um" [llength $channels] $narrowest $widest $channel_limit]

  # SRAMs: position memories on the spine's west side facing east, force memories on its east side facing west
  set wrong {}
  foreach memory $memories {
    set master [[$memory getMaster] getName]
    set box [$memory getBBox]
    set pin_box ""
    foreach iterm [$memory getITerms] {
      if {[$iterm isInputSignal]} {
        set pin_box [$iterm getBBox]
        break
      }
    }
    set west_side [expr {[$box xMin] + [$box xMax] < 2 * [$die xCenter]}]
    if {$master eq "fakeram_256x64"} {
      set right [expr {[$memory getOrient] eq "MY" && $west_side && [$pin_box xMax] == [$box xMax]}]
    } else {
      set right [expr {[$memory getOrient] eq "R0" && !$west_side && [$pin_box xMin] == [$box xMin]}]
    }
    if {!$right} {
      lappend wrong "[$memory getName] [$memory getOrient]"
    }
  }
  ::verdict sram-orientation [expr {[llength $memories] == 9 && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? $wrong : "[llength $memories] SRAMs, position memories MY on the west side, force memories R0 on the east side"}]
}

# Pin sides
set misplaced {}
set places {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [::pin_box $bterm] x0 y0 x1 y1 layer
  set edge [expr {$x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : $y0 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : "inside"}]
  dict set places $name [list $edge [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $layer]
  if {$design eq "emt_tile"} {
    set wanted [list west $tile_pin_layer]
  } else {
    switch -regexp -matchvar parts $name {
      {^link_([ns])_} { set wanted [list [expr {[lindex $parts 1] eq "n" ? "north" : "south"}] M5] }
      {^link_([ew])_} { set wanted [list [expr {[lindex $parts 1] eq "e" ? "east" : "west"}] M6] }
      default { set wanted {south M5} }
    }
  }
  if {[list $edge $layer] ne $wanted} {
    lappend misplaced "$name on $edge $layer"
  }
  if {[::layer_number $layer] > [::layer_number $top_layer]} {
    lappend misplaced "$name above $top_layer"
  }
}
::verdict pin-sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins, first [lrange $misplaced 0 4]" : "[dict size $places] signal pins on their edges and layers"}]

if {$design eq "emt_tile"} {
  set clock_y [lindex [dict get $places clk] 2]
  ::verdict clock-pin [expr {abs($clock_y - [$die yCenter]) <= 0.1 * [$die dy]}] \
    [format "clk at %.2f um on the %.2f um pin edge" [::um $clock_y] $height]
} else {
  # Mid-south clock group, and link groups on both sides of it
  set group_x {}
  foreach name [dict keys $places] {
    if {![string match link_* $name]} {
      lappend group_x [lindex [dict get $places $name] 1]
    }
  }
  set group_min [tcl::mathfunc::min {*}$group_x]
  set group_max [tcl::mathfunc::max {*}$group_x]
  set middle [expr {abs(($group_min + $group_max) / 2 - [$die xCenter]) <= [$die dx] / 6}]
  ::verdict clock-group $middle [format "clock, reset and scan from %.2f to %.2f um" [::um $group_min] [::um $group_max]]

  set inside {}
  set sides {}
  foreach name [dict keys $places] {
    lassign [dict get $places $name] edge x y layer
    if {$edge in {south north} && [string match link_* $name]} {
      if {$x >= $group_min && $x <= $group_max} {
        lappend inside $name
      }
      if {$edge eq "south"} {
        dict set sides [expr {$x < $group_min ? "west" : "east"}] 1
      }
    }
    if {$edge in {east west} && abs($y - [$die yCenter]) > [$die dy] / 6} {
      lappend inside "$name off mid-height"
    }
  }
  ::verdict link-groups [expr {[llength $inside] == 0 && [dict size $sides] == 2}] \
    [expr {[llength $inside] ? "[llength $inside] pins, first [lrange $inside 0 3]" : "south and north links beside the clock group's gap, east and west at mid-height"}]

  # Each output opposite the matching input of the facing edge
  set unmatched {}
  set pairs 0
  foreach {outputs inputs axis} {n_out s_in 1 n_in s_out 1 e_out w_in 2 e_in w_out 2} {
    foreach name [dict keys $places] {
      if {![regsub "^link_${outputs}_" $name "link_${inputs}_" partner]} {
        continue
      }
      if {![dict exists $places $partner]} {
        lappend unmatched "$name has no $partner"
        continue
      }
      set here [dict get $places $name]
      set there [dict get $places $partner]
      if {[lindex $here $axis] != [lindex $there $axis] || [lindex $here 3] ne [lindex $there 3]} {
        lappend unmatched "$name against $partner"
      }
      incr pairs
    }
  }
  ::verdict link-pairs [expr {[llength $unmatched] == 0 && $pairs > 0}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] pairs, first [lrange $unmatched 0 3]" : "$pairs pins opposite their partners"}]

  # Each link pin's register, reached through buffers alone, stands near the pin, or for e and w near the spine's
  # edge
  set column_depth {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "emt_tile"} {
      set box [$inst getBBox]
      set side [expr {[$box xMax] < [[$block getDieArea] xCenter] ? "w" : "e"}]
      set depth [::um [expr {$side eq "w" ? [$box xMax] - [[$block getDieArea] xMin] : [[$block getDieArea] xMax] - [$box xMin]}]]
      dict set column_depth $side $depth
    }
  }
  set far {}
  set gated {}
  set reach {}
  foreach name [dict keys $places] {
    if {![string match link_* $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    lassign [::link_register $bterm] register reason
    if {$register eq ""} {
      lappend gated "$name: $reason"
      continue
    }
    lassign [dict get $places $name] edge x y
    set box [$register getBBox]
    set distance [::um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    set side [string index $name 5]
    if {[dict exists $column_depth $side]} {
      set distance [expr {$distance - [dict get $column_depth $side]}]
    }
    if {![dict exists $reach $side] || $distance > [dict get $reach $side]} {
      dict set reach $side $distance
    }
    if {$distance > $link_register_reach} {
      lappend far [format "%s %.0f um" $name $distance]
    }
  }
  ::verdict link-registers [expr {[llength $far] == 0 && [dict size $reach] == 4}] \
    [format "farthest register n %.1f, e %.1f, s %.1f, w %.1f um (e and w past the tile column), limit %.0f um%s" \
      {*}[lmap side {n e s w} {expr {[dict exists $reach $side] ? [dict get $reach $side] : -1}}] $link_register_reach \
      [expr {[llength $far] ? ", [llength $far] pins beyond it, first [lrange $far 0 2]" : ""}]]
  ::verdict link-paths [expr {[llength $gated] == 0}] \
    [expr {[llength $gated] ? "[llength $gated] link pins with other cells than buffers before their register, first [lrange $gated 0 2]" : "only buffers between every link pin and its register"}]
}

# Scan: only scan flops, every test enable on scan_en, and the chains whole
set scan_port [$block findBTerm scan_en]
set plain {}
set off_enable {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^(SDFH|ICG)} $master]} {
    if {[::source_of [$inst findITerm SE]] ne $scan_port} {
      lappend off_enable [$inst getName]
    }
    if {[string match SDFH* $master]} {
      dict set scan_flops [$inst getName] 0
    }
  }
}
::verdict scan-flops [expr {[llength $plain] == 0 && [dict size $scan_flops] > 0}] \
  [expr {[llength $plain] ? "[llength $plain] registers without scan, first [lrange $plain 0 2]" : "[dict size $scan_flops] SDFH flops, no other register"}]
::verdict scan-enable [expr {[llength $off_enable] == 0}] \
  [expr {[llength $off_enable] ? "[llength $off_enable] SE pins off scan_en, first [lrange $off_enable 0 2]" : "every SDFH and ICG test enable on scan_en"}]

set own {}
set through 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set driver [::source_of $bterm]
  set length 0
  set visited 0
  while {[::is_iterm $driver]} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
        lappend broken "scan_out\[$index\] meets [$inst getName] twice"
        set driver NULL
        break
      }
      dict set scan_flops [$inst getName] 1
      incr length
      set driver [::source_of [$inst findITerm SI]]
    } elseif {$master eq "emt_tile"} {
      regexp {\[(\d+)\]} [[$driver getMTerm] getName] -> bit
      set driver [::source_of [$inst findITerm "scan_in\[$bit\]"]]
      incr through
    } else {
      break
    }
  }
  if {$driver ne "[$block findBTerm "scan_in\[$index\]"]"} {
    lappend broken "scan_out\[$index\] does not trace back to scan_in\[$index\]"
  } elseif {$length} {
    lappend own $length
  }
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
set balanced [expr {[llength $own] && [tcl::mathfunc::max {*}$own] <= 1.1 * [tcl::mathfunc::min {*}$own]}]
set expected_through [expr {$design eq "emt_top" ? 16 : 0}]
::verdict scan-chains [expr {[llength $broken] == 0 && [llength $own] == $scan_chains && $missed == 0 && $balanced && $through == $expected_through}] \
  [expr {[llength $broken] ? [lrange $broken 0 2] : "[llength $own] chains of [join $own {, }] flops, $through through tiles, $missed flops outside a chain"}]

# Routing layers: the flow's settings, and no signal shape above the top layer
set layers_set [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && $::env(MIN_ROUTING_LAYER) eq "M2"}]
::verdict routing-settings $layers_set "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target M2 to $top_layer"

set high {}
set top_level [::layer_number $top_layer]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer_name [::wire_layers $wire] {
    if {[::layer_number $layer_name] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
::verdict signal-layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "[llength $high] nets above $top_layer, first [lrange $high 0 2]" : "no signal wire above $top_layer"}]

# Supply layers: tile pins on M5 straps; top mesh on M8 and M9 and nothing above
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [$net getName] [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers "[$net getName] pins" [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_ok 1
set summary {}
foreach net {VDD VSS} {
  set straps [expr {[dict exists $supply_layers $net] ? [lsort [dict keys [dict get $supply_layers $net]]] : {}}]
  set pins [expr {[dict exists $supply_layers "$net pins"] ? [lsort [dict keys [dict get $supply_layers "$net pins"]]] : {}}]
  if {$design eq "emt_tile"} {
    set supply_ok [expr {$supply_ok && $pins eq "M5" && [lindex [lsort $straps] end] eq "M5"}]
  } else {
    set supply_ok [expr {$supply_ok && "M8" in $straps && "M9" in $straps && [lindex [lsort $straps] end] eq "M9"}]
  }
  lappend summary "$net straps [join $straps { }], pins [join $pins { }]"
}
::verdict supply-layers $supply_ok [join $summary {; }]

if {$failures} {
  error "floorplan check: $failures targets missed"
}
puts "floorplan check: all targets met"
