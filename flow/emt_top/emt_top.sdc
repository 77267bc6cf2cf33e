# Strathspey-EMT macro constraints, in ps and fF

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

# The SRAMs have only a typical view, so they take twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Mode settings
if {$mode eq "func"} {
  # Scan shift is off in function, so the scan multiplexers and clock gate test pins pass functional data only.
  set_case_analysis 0 [get_ports scan_en]
  # scan_in reaches only the SI pins of scan flops whose SE follows scan_en, and each scan_out is driven by one
  # chain's last flop alone, as scripts/checks/scan_ports.py proves on the flat netlist. With scan_en at 0 neither
  # carries a functional value, so function drops their setup checks and keeps hold; shift times them at 10 ns.
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
} elseif {$mode eq "flow"} {
  # scan_en changes only between shift and capture, at the shift clock, and the shift mode times it at 10 ns.
  # The flow gives it the same ten periods, so repair does not build its tree for the functional period.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  # The scan ports carry data only in shift (scripts/checks/scan_ports.py), so they get the same ten periods
  # and keep their hold checks for repair.
  set_multicycle_path -setup 10 -from [get_ports scan_in*]
  set_multicycle_path -hold 9 -from [get_ports scan_in*]
  set_multicycle_path -setup 10 -to [get_ports scan_out*]
  set_multicycle_path -hold 9 -to [get_ports scan_out*]
}

# Boundary drivers and loads
# The macro's model (scripts/handoff/write_model.tcl) is written with no driving cell on any input, since
# write_timing_model counts a driver's delay into every arc, and the chip times its own drivers into the pins.
set_load 5 [all_outputs]
if {![info exists ::env(EMT_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# Port budgets: links face an abutted neighbor, and the other pins share its budget
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set neighbor 375
set inputs [get_ports -filter "direction == input && name != clk" *]
set outputs [all_outputs]
if {$mode eq "shift"} {
  set scan_inputs [get_ports -filter "direction == input && name =~ scan_*" *]
  set scan_outputs [get_ports -filter "direction == output && name =~ scan_*" *]
  set_input_delay {*}$outside -max 5000 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 5000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
  set inputs [get_ports -filter "direction == input && name != clk && name !~ scan_*" *]
  set outputs [get_ports -filter "direction == output && name !~ scan_*" *]
}
set_input_delay {*}$outside -max $neighbor $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $neighbor $outputs
set_output_delay {*}$outside -min 0 $outputs

# Two abutted copies share one period across a link: 937 ps less 28 ps of uncertainty leaves 909 ps, and each copy
# keeps 375 ps of it inside. A link port therefore sees the other 534 ps outside, in function and in the flow, so
# that the output path of one copy and the input path of the next add up to at most 750 ps.
set link_outside [expr {$period - 28 - $neighbor}]
if {$mode ne "shift"} {
  set_input_delay {*}$outside -max $link_outside [get_ports link_*_in_*]
  set_output_delay {*}$outside -max $link_outside [get_ports link_*_out_*]
}

# OpenSTA gives an input delay's reference clock no pessimism credit against the capture clock, so at sign-off the
# link inputs lose about 30 ps of hold to the derates on the shared tree (-11.6 ps at FF on the w link in run
# 026). The flow's placement parasitics overestimate those short paths, so it saw no miss; its repair now works
# to 20 ps more.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -min -20 [get_ports link_*_in_*]
}
