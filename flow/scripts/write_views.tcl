# Views of the placed tile for the top: the Liberty model of the one corner loaded here, and the abstract LEF
# We write each corner in a session of its own, because with both corners loaded the fast model takes the slow
# clock-to-output. The constraints are read with EMT_VIEWS set, which leaves every input undriven, the clock port
# too, because write_timing_model would otherwise count the driver's delay into every arc. The inputs' slew is
# then ideal, which makes the scalar hold constraints the harder of the two and the setup constraints the easier.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(EMT_VIEWS) 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# The routed tile gives its extracted parasitics and its built tree, so the clock tree path of the view is the
# tile's real insertion delay, which the top's tree balances against.
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]

# The constraints' 5 fF output load would be counted into every clock-to-output arc, on top of the load that the
# top puts on the view's table, so it is taken off here.
set_load 0 [all_outputs]
write_timing_model -library_name emt_tile_$corner $::env(VIEW_DIR)/emt_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/emt_tile.lef
