# Standard-cell power of the macro at TT for one activity window

# libraries
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set macro_cells {}
foreach library $::env(MACRO_LIB_FILES) {
  read_liberty $library
  set handle [open $library]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
    lappend macro_cells $name
  }
}

# netlists
# A missing module must stop the run rather than leave an empty black box.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes emt_top

set_cmd_units -time ns
create_clock -name clk -period $::env(PERIOD_NS) [get_ports clk]

set tiles [get_cells -filter "ref_name == emt_tile" u_tile_*]
if {[llength $tiles] != 8} {
  error "window power: found [llength $tiles] tile instances, not 8"
}

# parasitics, where the layout gives them
# The clock is propagated only with the top's parasitics, because a synthesized top has no tree, and its gates
# would then drive thousands of clock pins with extrapolated slews.
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  set_propagated_clock [all_clocks]
}
if {$::env(TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}

# activity
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "window power: cannot read the activity annotation report"
}

# power
report_power
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]

# split by level
# OpenSTA adds up the design total in single precision, which loses about half a percent over some 370,000
# cells, so the figures here are summed per instance. Every leaf must be a Liberty cell, and the SRAMs are
# summed apart and left out of the result.
set leaf_count 0
set tile_leaf_count 0
set macro_count 0
set tiles_w 0.0
set top_w 0.0
set macro_w 0.0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  incr leaf_count
  set power [lindex [sta::instance_power $instance $scene] 3]
  if {[get_property $instance ref_name] in $macro_cells} {
    incr macro_count
    set macro_w [expr {$macro_w + $power}]
  } elseif {[string match "u_tile_*" [get_full_name $instance]]} {
    incr tile_leaf_count
    set tiles_w [expr {$tiles_w + $power}]
  } else {
    set top_w [expr {$top_w + $power}]
  }
}
puts "census: $leaf_count leaf instances, $tile_leaf_count inside the tiles, $macro_count SRAM macros"
if {$tile_leaf_count == 0 || $macro_count != 9} {
  error "window power: the netlist does not hold eight linked tiles and nine SRAMs"
}

puts [format "RESULT total_w %.6e macro_w %.6e standard_w %.6e tiles_w %.6e top_w %.6e annotated %d unannotated %d" \
  $total $macro_w [expr {$tiles_w + $top_w}] $tiles_w $top_w $annotated $unannotated]
