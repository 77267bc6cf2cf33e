# Zero-delay simulation models of the ASAP7 cells from the typical Liberty, run by yosys -c

set output $::env(CELL_MODELS)
set libraries $::env(LIB_FILES)

# logic cells and flops
# The ICGs are skipped here because their latch is given as a statetable, which read_liberty cannot model.
foreach library $libraries {
  yosys read_liberty -ignore_miss_func $library
}
yosys proc
yosys opt_clean -purge
yosys write_verilog -noattr $output

# clock gates
set gate_names {}
foreach library $libraries {
  set handle [open "|gzip -cdf $library"]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {cell\s*\(\s*"?(ICG[A-Za-z0-9_]+)"?\s*\)} $text] {
    lappend gate_names $name
  }
}
if {[llength $gate_names] == 0} {
  error "cell models: no ICG cells found in the Liberty files"
}

# The latch holds while CLK is high, so an enable that changes after the rising edge waits for the next cycle.
set handle [open $output a]
foreach name [lsort -unique $gate_names] {
  puts $handle ""
  puts $handle "module $name (CLK, ENA, SE, GCLK);"
  puts $handle "  input CLK;"
  puts $handle "  input ENA;"
  puts $handle "  input SE;"
  puts $handle "  output GCLK;"
  puts $handle "  reg enable_latched;"
  puts $handle "  always_latch"
  puts $handle "    if (!CLK)"
  puts $handle "      enable_latched = ENA | SE;"
  puts $handle "  assign GCLK = CLK & enable_latched;"
  puts $handle "endmodule"
}
close $handle
puts "cell models: [llength [lsort -unique $gate_names]] clock gates written to $output"
