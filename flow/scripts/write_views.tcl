# one corner a session (CORNERS holds one), from the mode constraints without the clock driver
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set stage $::env(VIEWS_FROM)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

set ::writing_views 1
set ::clock_tree_built [regexp {^[456]_} $stage]
read_sdc $::env(CONSTRAINTS_DIR)/$::env(DESIGN_NAME).func.sdc
if {[string match 6_* $stage]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# write_timing_model takes the source latency into the model
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
