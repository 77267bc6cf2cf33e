# Strathspey-EMT tile constraints, in ps and fF

# Mode: func, shift, or the flow's own when no mode is named.
# The flow times both modes together at the functional period with scan_en free, so shift paths get their hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
set period 937
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode settings
if {$mode eq "func"} {
  # Scan shift is off in function, so the scan multiplexers and clock gate test pins pass functional data only.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
  # scan_en changes only between shift and capture, at the shift clock, and the shift mode times it at 10 ns.
  # The flow gives it the same ten periods, so repair does not build its tree for the functional period.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Boundary drivers and loads
# The views (flow/scripts/write_views.tcl) are written with no driving cell on any input: write_timing_model
# counts a driver's delay into every arc, while the top times its own drivers into the tile's pins. On the routed
# tile of run 039 the drivers made every hold constraint of the fast view 2.3 to 6.3 ps easier (up to 21.3 ps on
# a scan input of the placed tile, whose port nets have no buffer yet).
set_load 5 [all_outputs]
if {![info exists ::env(EMT_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# Port budgets
# A stage that crosses the tile edge runs from a row register in the spine to a tile register, or back,
# and has about 600 ps of logic in all. We split the period evenly, so each side keeps half of the
# stage together with half of its flop, uncertainty and derate overhead.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary 468
set spine_inputs [get_ports -filter "direction == input && name != clk" *]
set spine_outputs [all_outputs]
if {$mode eq "shift"} {
  # The macro's scan pins take 5 ns outside it, and we allow up to 1 ns more through the spine to the tile.
  set scan_inputs [get_ports -filter "direction == input && name =~ scan_*" *]
  set scan_outputs [get_ports -filter "direction == output && name =~ scan_*" *]
  set_input_delay {*}$outside -max 6000 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 6000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
  set spine_inputs [get_ports -filter "direction == input && name != clk && name !~ scan_*" *]
  set spine_outputs [get_ports -filter "direction == output && name !~ scan_*" *]
}
set_input_delay {*}$outside -max $boundary $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $boundary $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
