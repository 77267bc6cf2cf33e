# emt_top in function (scan_en low), as the macro was signed off, in ps and fF

# Register clock pin nearest the mean clock arrival of the routed macro; the port budgets count from it
source [file join [file dirname [info script]] emt_top_clock_reference.sdc]

# Clock
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
# The macro's clock tree is built.
set_propagated_clock [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they take twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Mode
# Scan shift is off in function, so scan_en is held low and the scan multiplexers and clock gate test pins pass
# functional data only.
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only the scan inputs of flops whose scan enable follows scan_en, and each scan_out is driven by
# one chain's last flop alone, which the project's scan port check proves on the flat netlist. With scan_en low
# neither carries a functional value, so function drops their setup checks and keeps hold. The shift mode times
# them at 10 ns.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Boundary drivers and loads
# Every input, the clock among them, is driven and every output loaded as by an abutted copy's port buffer.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Each link faces an abutted copy, and each side of the boundary keeps 375 ps of the 909 ps that the period leaves
# after uncertainty, counted from the clock at its own registers. Copies are identical and the chip balances their
# clk pins, so the two sides see the same register clock, and a link port sees the other 534 ps outside. The
# reset and scan pins face the chip and take 375 ps outside.
set outside [list -clock clk -reference_pin [get_pins $clock_reference]]
set inputs [get_ports -filter "direction == input && name != clk" *]
set outputs [all_outputs]
set_input_delay {*}$outside -max 375 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 375 $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$outside -max 534 [get_ports link_*_in_*]
set_output_delay {*}$outside -max 534 [get_ports link_*_out_*]
