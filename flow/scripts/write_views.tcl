# one corner a session (CORNERS holds one), from the mode constraints without the clock driver
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set stage $::env(VIEWS_FROM)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

set ::writing_views 1
set ::clock_tree_built [regexp {^[456]_} $stage]
# parasitics before the constraints, so that the mean clock arrival is taken on the wires
if {[string match 6_* $stage]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
read_sdc $::env(CONSTRAINTS_DIR)/$::env(DESIGN_NAME).func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# write_timing_model takes the source latency into the model
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# The model's setup and hold constraints are scalars, taken at the slew that the constraints give the
# inputs, so every input but the clock carries that slew as its limit. The top's repair and sign-off
# then hold the spine to it (r22 delivered up to 252.7 ps to pins that were modelled at a BUFx4's slew).
if {![info exists ::partition_input_slew]} {
  error "write_views: the constraints set no partition_input_slew"
}
set view $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set in [open $view]
set lines [split [read $in] \n]
close $in
set out [open $view w]
set name ""
set limited 0
foreach line $lines {
  puts $out $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    continue
  }
  if {$name ne "" && $name ne "clk" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    puts $out "${indent}max_transition : [format %.1f $::partition_input_slew];"
    incr limited
  }
  set name ""
}
close $out
if {$limited == 0} {
  error "write_views: no input pin found in $view for its slew limit"
}
puts "write_views: slew limit of $::partition_input_slew ps on $limited input pins of $view"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
