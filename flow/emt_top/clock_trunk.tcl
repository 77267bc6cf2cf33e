# Clock trunk from the mid-south pin to the tiles and the top's tree
# The trunk runs up the middle of the spine to a centre node level with the middle of the tile rows. From there a
# symmetric H reaches the eight tile clock pins: a leg north and a leg south, a rib to each tile row, and a
# driver beside each tile pin. The top's own tree, which the tree builder made without the tiles, hangs from the
# same centre node behind a delay line that trunk_balance.tcl sizes, so that the top's registers are clocked with
# the tiles' registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master BUFx16f_ASAP7_75t_SL
set ::trunk_pin_master BUFx8_ASAP7_75t_SL
set ::trunk_segment 90.0
set ::trunk_buffers {}
set ::trunk_nets {}

proc trunk_buffer {master name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend ::trunk_buffers $buffer
  lappend ::trunk_nets $output
  return $output
}

proc trunk_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Builder's delay chains cut to one buffer
# The builder's latency balancing put seven or more delay buffers on every branch of the top, about 175 ps that
# no path needed, and unit_clocks.tcl balances the free tree and the unit gates instead. Each chain keeps its
# last buffer, which drives the chain's loads, and the others go, their loads moved to their input net.
proc trunk_delay_buffer {inst} {
  return [expr {[string match *delaybuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

set removed 0
foreach inst [$block getInsts] {
  if {![trunk_delay_buffer $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![trunk_delay_buffer [[lindex $loads 0] getInst]]} {
    continue
  }
  set load [lindex $loads 0]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "Clock trunk: $removed delay buffers of the tree builder removed"

# Top tree as built
# The builder reaches its tree from the pin through a few repeaters. We keep the last one, which drives the
# tree's first branching net, and remove the others, since the trunk now carries the clock up the spine.
set clock_net [$block findNet clk]
set repeaters {}
set net $clock_net
while {[llength [set loads [trunk_loads $net]]] == 1} {
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  lappend repeaters $inst
  set net [[$inst findITerm Y] getNet]
}
if {![llength $repeaters]} {
  error "clock trunk: the top's tree starts at the clk pin without a buffer"
}
set ::trunk_top_driver [lindex $repeaters end]
[$::trunk_top_driver findITerm A] disconnect
foreach inst [lrange $repeaters 0 end-1] {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "Clock trunk: the top's tree starts at [$::trunk_top_driver getName] on [$net getName], [expr {[llength $repeaters] - 1}] repeaters removed"

# Centre of the tile clock pins
set rows [dict create]
foreach name $::tile_clock_pins {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend rows [format %.1f $y] [list $name $x]
}
set row_heights [lsort -real [dict keys $rows]]
if {[llength $row_heights] != 4} {
  error "clock trunk: tile clock pins stand in [llength $row_heights] rows, expected 4"
}
set xs {}
dict for {height pins} $rows {
  foreach pin $pins {
    lappend xs [lindex $pin 1]
  }
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set centre_y [expr {([lindex $row_heights 0] + [lindex $row_heights end]) / 2}]

# Trunk from the pin up the spine
set box [[lindex [$clock_net getBTerms] 0] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set start_y 4.0
set segments [expr {int(ceil(($centre_y - $start_y) / $::trunk_segment))}]
set net [trunk_buffer $::trunk_master clock_trunk_root $pin_x $start_y $clock_net]
for {set k 1} {$k < $segments} {incr k} {
  set y [expr {$start_y + $k * ($centre_y - $start_y) / $segments}]
  set net [trunk_buffer $::trunk_master clock_trunk_$k $centre_x $y $net]
}
set ::trunk_centre [trunk_buffer $::trunk_master clock_trunk_centre $centre_x $centre_y $net]

# H to the tile pins
# Each leg serves two rows, each rib one row, and each tile pin has a driver of its own, two microns inside
# the spine, so every tile sees the same stages and the same wire lengths.
set inset 2.0
set ::trunk_legs {}
foreach leg {south north} rows_of_leg [list [lrange $row_heights 0 1] [lrange $row_heights 2 3]] {
  set leg_y [expr {([lindex $rows_of_leg 0] + [lindex $rows_of_leg 1]) / 2}]
  set leg_net [trunk_buffer $::trunk_master clock_leg_$leg $centre_x $leg_y $::trunk_centre]
  lappend ::trunk_legs [lindex $::trunk_buffers end]
  foreach height $rows_of_leg {
    set row [lsearch $row_heights $height]
    set rib_net [trunk_buffer $::trunk_master clock_rib_$row $centre_x $height $leg_net]
    foreach pin [dict get $rows $height] {
      lassign $pin name x
      set x [expr {$x < $centre_x ? $x + $inset : $x - $inset - 1.0}]
      set pin_net [trunk_buffer $::trunk_pin_master clock_pin_$name $x $height $rib_net]
      [[$block findInst $name] findITerm clk] connect $pin_net
    }
  }
}

# Top's tree from the centre node
[$::trunk_top_driver findITerm A] connect $::trunk_centre
$::trunk_top_driver setLocation [expr {round($centre_x * $dbu)}] [expr {round(($centre_y + 2.0) * $dbu)}]

# Unit clock gates from the centre node
# The unit gates stand within a few tens of microns of the centre node, but the builder reached them through its
# macro tree in 160 to 250 ps. Gates of the first level within 60 um of the node are taken off that tree
# and hang from one buffer beside the node, so that their trees start early and part from the rest of the top
# at the node. Buffers of the macro tree left without loads go.
# A gate whose clock comes from the pin through buffers alone
proc trunk_first_level {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc trunk_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

set reach [expr {60.0 * $dbu}]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x * $dbu) + \
    abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y * $dbu)}]
  if {$distance <= $reach && [trunk_first_level $inst]} {
    lappend gates $inst
  }
}
set ::trunk_gate_net [trunk_buffer $::trunk_master clock_unit_gates $centre_x [expr {$centre_y - 2.0}] $::trunk_centre]
set freed {}
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  lappend freed [[$clock_pin getNet] getName]
  $clock_pin disconnect
  $clock_pin connect $::trunk_gate_net
}
while {[llength $freed]} {
  set freed [lassign $freed name]
  set net [$block findNet $name]
  if {$net eq "NULL" || ![trunk_unloaded $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend freed [$input getName]
}
set ::trunk_top_loads [list $::trunk_top_driver [lindex $::trunk_buffers end]]
puts "Clock trunk: [llength $gates] unit gates hang from the centre node: [join [lmap gate $gates {$gate getName}] {, }]"

# Builder's pass-through buffers
# Below the unit gates the builder left buffers whose only load is another buffer a few microns away, the last
# buffer of a cut delay chain ahead of a register tree's root among them (two such stages, about 45 ps, on the
# force gate's own registers). Each goes, and its load takes its input net.
proc trunk_pass_through {inst} {
  if {![string match BUF* [[$inst getMaster] getName]] || [lsearch -exact $::trunk_buffers $inst] >= 0 ||
      $inst eq $::trunk_top_driver} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]]} {
    return 0
  }
  set loads [trunk_loads $output]
  if {[llength $loads] != 1} {
    return 0
  }
  set load [[lindex $loads 0] getInst]
  if {![string match BUF* [[$load getMaster] getName]]} {
    return 0
  }
  lassign [$inst getLocation] x y
  lassign [$load getLocation] load_x load_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {abs($x - $load_x) + abs($y - $load_y) <= 10.0 * $dbu}]
}

set collapsed 0
foreach inst [$block getInsts] {
  if {![trunk_pass_through $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set load [lindex [trunk_loads $output] 0]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr collapsed
}
puts "Clock trunk: $collapsed pass-through buffers of the tree builder removed"

# Wide rule on the trunk
set rules [$block getNonDefaultRules]
if {[llength $rules]} {
  foreach net $::trunk_nets {
    $net setNonDefaultRule [lindex $rules 0]
  }
  puts "Clock trunk: rule [[lindex $rules 0] getName] on [llength $::trunk_nets] trunk nets"
}
puts [format "Clock trunk: %d buffers, centre node at (%.1f, %.1f), %d segments from the pin, rows at %s" \
  [llength $::trunk_buffers] $centre_x $centre_y $segments [join $row_heights ", "]]
