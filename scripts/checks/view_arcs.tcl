# Port arcs of one corner's Liberty view of the tile against sta on the tile's netlist with its parasitics

source [file join [file dirname [info script]] libraries.tcl]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "view arcs: set $name"
  }
  return $default
}

set corner [setting CHECK_CORNER slow]
set netlist [setting CHECK_TILE_NETLIST]
set corner_names [list "{corner}" $corner "{CORNER}" [dict get {slow SS typical TT fast FF} $corner]]
set spef [string map $corner_names [setting CHECK_TILE_SPEF]]
set view [string map $corner_names [setting CHECK_VIEW]]
set tolerance 10.0
set nominal_load 5.0

# Liberty view: every timing group of every pin, with its tables. Anything the reader does not know stops it.
proc read_view {file} {
  if {![file readable $file]} {
    error "view arcs: cannot read $file"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set arcs {}
  set pins {}
  set capacitances {}
  set templates {}
  set units {}
  set pin ""
  set template ""
  set table ""
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {time_unit\s*:\s*"([^"]+)"} $line -> unit]} {
      dict set units time $unit
    } elseif {[regexp {capacitive_load_unit\s*\(([^)]*)\)} $line -> unit]} {
      dict set units capacitance [string map {" " ""} $unit]
    } elseif {[regexp {lu_table_template\s*\((\w+)\)} $line -> template]} {
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> pin]} {
      dict set pins $pin {}
      set table ""
    } elseif {[regexp {direction\s*:\s*(\w+)} $line -> direction] && $pin ne ""} {
      dict set pins $pin $direction
    } elseif {[regexp {^\s*capacitance\s*:\s*([^;]+);} $line -> capacitance] && $pin ne ""} {
      if {![string is double -strict $capacitance]} {
        error "view arcs: $file line $number: capacitance $capacitance is not a number"
      }
      dict set capacitances $pin $capacitance
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\((\w+)\)} $line -> table table_template]} {
      set index {}
      if {[dict exists $templates $table_template]} {
        set index [dict get $templates $table_template]
      }
    } elseif {[regexp {index_1\s*\("([^"]+)"\)} $line -> values]} {
      set parsed [lmap value [split $values ,] {string trim $value}]
      if {$table ne ""} {
        set index $parsed
      } else {
        dict set templates $template $parsed
      }
    } elseif {[regexp {^\s*values\s*\("([^"]+)"\)} $line -> values]} {
      if {$table eq "" || $pin eq "" || $type eq ""} {
        error "view arcs: $file line $number: values outside a timing table"
      }
      set parsed [lmap value [split $values ,] {string trim $value}]
      foreach value $parsed {
        if {![string is double -strict $value]} {
          error "view arcs: $file line $number: $value is not a number"
        }
      }
      if {[llength $parsed] != max(1, [llength $index])} {
        error "view arcs: $file line $number: [llength $parsed] values against [llength $index] index points"
      }
      dict set arcs $pin $type $table [list $index $parsed $related]
      set table ""
    } elseif {[regexp {^\s*(index_2|index_3)} $line]} {
      error "view arcs: $file line $number: tables of more than one index are not read"
    }
  }
  if {[dict size $pins] == 0} {
    error "view arcs: no pins in $file"
  }
  return [list $pins $arcs $units $capacitances]
}

lassign [read_view $view] view_pins view_arcs view_units view_capacitances
if {[dict get $view_units time] ne "1ps" || [dict get $view_units capacitance] ne "1,fF"} {
  error "view arcs: $view is in [dict get $view_units time] and [dict get $view_units capacitance], not 1ps and 1,fF"
}
puts "view arcs: $corner view $view, [dict size $view_pins] pins"

# Netlist and parasitics of the tile
read_corner_libraries $corner
read_verilog $netlist
link_design emt_tile

# Conditions of the views: the clock pin's edge as time 0, no derate or uncertainty, every input undriven (ideal
# slew, as flow/scripts/write_views.tcl writes them since the views count no driver), every output loaded as in
# the constraints.
create_clock -name clk -period 937 [get_ports clk]
set_propagated_clock [get_clocks clk]
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk VDD VSS}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
set_input_delay 0 -clock clk [get_ports $inputs]

# Pins on both sides
set netlist_pins [lsort [concat $inputs $outputs clk]]
set liberty_pins [lsort [dict keys [dict remove $view_pins VDD VSS]]]
set failures 0
if {$netlist_pins ne $liberty_pins} {
  set missing {}
  foreach pin $netlist_pins {
    if {$pin ni $liberty_pins} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $liberty_pins {
    if {$pin ni $netlist_pins} {
      lappend extra $pin
    }
  }
  puts "view arcs: FAIL pins: netlist ports missing from the view [lrange $missing 0 4], view pins not in the netlist [lrange $extra 0 4]"
  incr failures
}

# Table value at a load, interpolated and extrapolated linearly between index points as STA reads the table
proc view_value {pin type table load} {
  upvar view_arcs arcs
  if {![dict exists $arcs $pin $type $table]} {
    return ""
  }
  lassign [dict get $arcs $pin $type $table] index values
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set lower 0} {$lower < $last && $load > [lindex $index [expr {$lower + 1}]]} {incr lower} {}
  set x0 [lindex $index $lower]
  set x1 [lindex $index [expr {$lower + 1}]]
  set y0 [lindex $values $lower]
  set y1 [lindex $values [expr {$lower + 1}]]
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Output loads and port delays
# A clock-to-output table of the view is indexed by the whole load on the tile's driver. The view carries the
# tile's own wire to the pin as the pin's capacitance, and STA adds it to whatever the top connects there, so
# the table is read at the outside load plus that capacitance. Read at the outside load alone, it would leave out
# the tile's wire, which is longest from a chain's last flop to its scan output.
set_output_delay 0 -clock clk [get_ports $outputs]
set_load $nominal_load [get_ports $outputs]
set loads {}
foreach port $outputs {
  set pin_load 0.0
  if {[dict exists $view_capacitances $port]} {
    set pin_load [dict get $view_capacitances $port]
  }
  dict set loads $port [expr {$nominal_load + $pin_load}]
}

# Parasitics go in once every load is set, because a load set later is not timed until they are read again.
if {![file readable $spef]} {
  error "view arcs: cannot read $spef"
}
read_spef $spef
set handle [open $spef]
set program unknown
for {set line 0} {$line < 20 && [gets $handle text] >= 0} {incr line} {
  regexp {^\*PROGRAM\s+"([^"]*)"} $text -> program
}
close $handle
set estimate [string match *estimate* $program]
puts "view arcs: netlist $netlist, parasitics $spef ($program[expr {$estimate ? ", an estimate from placement, not an extraction" : ""}])"

# OpenSTA must read the view as Liberty too.
read_liberty $view

set compared 0
set worst 0.0
set worst_item ""
set misses {}
proc compare {item liberty measured} {
  upvar compared compared worst worst worst_item worst_item misses misses tolerance tolerance
  if {$liberty eq "" && $measured eq ""} {
    return
  }
  if {$liberty eq "" || $measured eq ""} {
    lappend misses "$item: view [expr {$liberty eq "" ? "none" : [format %.1f $liberty]}], netlist [expr {$measured eq "" ? "none" : [format %.1f $measured]}]"
    return
  }
  incr compared
  set difference [expr {abs($liberty - $measured)}]
  if {$difference > $worst} {
    set worst $difference
    set worst_item [format "%s: view %.1f ps, netlist %.1f ps" $item $liberty $measured]
  }
  if {$difference > $tolerance} {
    lappend misses [format "%s: view %.1f ps, netlist %.1f ps" $item $liberty $measured]
  }
}

# Worst path from an input edge: setup margin is the period less the slack, hold margin the negated slack.
proc input_margin {port edge side} {
  foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
    -group_path_count 10 -endpoint_path_count 1] {
    if {[[get_property $path_end endpoint] is_top_level_port]} {
      continue
    }
    set slack [get_property $path_end slack]
    return [expr {$side eq "max" ? 937.0 - $slack : -$slack}]
  }
  return ""
}

# Latest arrival of an output edge from the clock
proc output_delay {port edge} {
  set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [expr {937.0 - [get_property [lindex $ends 0] slack]}]
}

foreach port $inputs {
  foreach {type side} {setup_rising max hold_rising min} {
    foreach edge {rise fall} {
      set liberty [view_value $port $type ${edge}_constraint 0]
      compare "$port $type $edge" $liberty [input_margin $port $edge $side]
    }
  }
}

foreach port $outputs {
  set total [dict get $loads $port]
  foreach edge {rise fall} {
    compare [format "%s clock-to-output %s at %.2f fF outside, %.2f fF in all" $port $edge $nominal_load $total] \
      [view_value $port rising_edge cell_$edge $total] [output_delay $port $edge]
  }
}

# Timing types that this check does not judge: the clock pin's tree latency is printed beside the netlist's,
# and anything else stops it.
dict for {pin types} $view_arcs {
  dict for {type tables} $types {
    if {$type in {setup_rising hold_rising rising_edge}} {
      continue
    }
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      puts [format "view arcs: note: %s %s %s ps, not judged" $pin $type [lindex [dict get $tables cell_rise] 1 0]]
      continue
    }
    puts "view arcs: FAIL $pin has a $type arc, which this check cannot judge"
    incr failures
  }
}
set latencies {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    lappend latencies [expr {[[$paths next] arrival] * 1e12}]
  }
  $paths finish
}
puts [format "view arcs: note: netlist clock latency to the registers %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]

set ok [expr {[llength $misses] == 0 && $compared > 0}]
puts [format "view arcs: %s %d arcs compared, largest difference %.1f ps (%s), limit %.0f ps; inputs undriven, outputs at %.0f fF beside the pin's own capacitance" \
  [expr {$ok ? "PASS" : "FAIL"}] $compared $worst $worst_item $tolerance $nominal_load]
foreach miss $misses {
  puts "view arcs: off $miss"
}
if {$estimate} {
  puts "view arcs: note: parasitics are a placement estimate, so the netlist figures are not final"
}
if {!$ok || $failures} {
  error "view arcs: FAIL at the $corner corner"
}
puts "view arcs: PASS at the $corner corner"
