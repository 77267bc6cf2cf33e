# Liberty model of the routed macro at one corner, from the flat netlist with its parasitics

set session_name "write model"
source [file join [file dirname [info script]] macro_session.tcl]
set sdc_file [readable [setting HANDOFF_SDC]]
set model [setting HANDOFF_MODEL]

# Constraints of the flow, which time both modes at the functional period with scan_en free, so the model keeps
# the arcs of scan_en and the scan ports. EMT_VIEWS leaves every input undriven, the clock port too, because
# write_timing_model would count the driver's delay into every arc.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(EMT_VIEWS) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The constraints' 5 fF output load would be counted into every clock-to-output arc, on top of the load that the
# chip puts on the model's table, so it is taken off. Loads go in ahead of the parasitics, because a load set
# later is not timed until they are read again.
set_load 0 [all_outputs]
read_macro_parasitics
check_annotation

set library emt_top_$macro_corner
set raw_model $model.raw
file mkdir [file dirname $model]
write_timing_model -library_name $library -cell_name emt_top $raw_model
if {![file exists $raw_model] || [file size $raw_model] == 0} {
  error "$session_name: write_timing_model left no $raw_model"
}
puts "$session_name: write_timing_model done after [expr {[clock seconds] - $session_start}] s"

# Clock-to-output tables
# write_timing_model builds them from the port driver's own table, in which the load at the pin takes the place of
# the wire inside the macro. A driver that is not at its pin (run 026's s link and scan outputs) then came out up
# to 100 ps early, so each table is timed here on the netlist at its own load points. A load set after the
# parasitics is timed as if it sat at the driver, so the nets that drive the outputs are read again after each change.
set port_spef [readable [setting HANDOFF_TOP_PORT_SPEF]]
set handle [open $raw_model]
set lines [split [read $handle] \n]
close $handle
set pin ""
set type ""
set table ""
set tables {}
set number -1
foreach line $lines {
  incr number
  if {[regexp {^\s*bus\s*\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint)\s*\(} $line]} {
    set table ""
  } elseif {[regexp {index_1\s*\("([^"]+)"\)} $line -> values] && $table ne "" && $type eq "rising_edge"} {
    set index [lmap value [split $values ,] {string trim $value}]
  } elseif {[regexp {^\s*values\s*\(} $line] && $table ne "" && $type eq "rising_edge" && $pin ne ""} {
    dict set tables $pin $table [list $number $index]
    set table ""
  }
}

set outputs [lmap port [all_outputs] {get_full_name $port}]
if {[lsort [dict keys $tables]] ne [lsort $outputs]} {
  error "$session_name: the clock-to-output tables of $raw_model do not cover the outputs"
}
unset_timing_derate
set points [llength [lindex [dict get $tables [lindex $outputs 0] cell_rise] 1]]
set timed {}
for {set point 0} {$point < $points} {incr point} {
  foreach port $outputs {
    set_load [lindex [dict get $tables $port cell_rise] 1 $point] [get_ports $port]
  }
  read_spef $port_spef
  foreach port $outputs {
    set pin [sta::get_port_pin [get_ports $port]]
    foreach {table property} {cell_rise arrival_max_rise cell_fall arrival_max_fall
                              rise_transition slew_max_rise fall_transition slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        error "$session_name: no $property at $port"
      }
      dict lappend timed [list $port $table] [format %.5f $value]
    }
  }
}
dict for {port port_tables} $tables {
  dict for {table entry} $port_tables {
    lassign $entry number index
    if {$index ne [lindex [dict get $tables $port cell_rise] 1]} {
      error "$session_name: $port $table has other load points than its cell_rise table"
    }
    set indent [lindex [regexp -inline {^\s*} [lindex $lines $number]] 0]
    lset lines $number "${indent}values(\"[join [dict get $timed [list $port $table]] ,]\");"
  }
}
set lines [lmap line $lines {
  regsub {^(\s*comment\s*:\s*)"[^"]*"} $line "\\1\"emt_top at the $macro_corner corner; clock-to-output tables timed on the routed netlist at each load\""
}]
set handle [open $model w]
puts -nonewline $handle [join $lines \n]
close $handle
file delete $raw_model
puts "$session_name: $model, library $library, [llength $outputs] outputs timed at $points loads, in [expr {[clock seconds] - $session_start}] s"
