# The top's eco step between the threshold swaps of flow/scripts/eco.tcl and those of
# flow/scripts/eco_vt.tcl: the moves that add cells, then a detailed route of every signal net.
#   lift   each clock gate of ECO_GATE_LIFT loses the single-load delay buffers of the top's tree
#          (clk_htree_*) from below it and gets the chain ECO_GATE_LIFT_CELLS in front of its clock pin;
#   split  a long two-pin net whose load is near its slew limit on the extracted wires gets a buffer
#          midway (ECO_SPLIT_CELL, nets of ECO_SPLIT_REACH and longer, loads within ECO_SPLIT_MARGIN);
#   slew   repair_design where a slew or capacitance limit is broken, with the eco's margin.
# The top's tree gives each top register the delay of a partition's insertion, partly with single-load
# buffers that can stand below a clock gate. There they make the gate's clock early against its own
# registers, and so shorten its enable's cycle. Moved in front of the gate, that delay leaves the
# registers with about the clock they had and moves the enable's check later. In r31 l1_req_ready reached
# u_coal.u_icg_head's enable over 300 um from the east edge and missed setup by 16.2 ps at the slow
# corner, with the gate clocked 249 ps before the port budgets' reference and two such buffers on each of
# its four branches.
# Every signal net is then routed again from the guides: those of the route stage, and the incremental
# global route's for the nets that changed. The detailed router over standing wires checks the access of
# every pin against them, and stopped on a pin far from any change (DRT-1231) in a trial on r31's routed
# top with three nets taken up; from the guides alone it is the route stage's own run (r31: 15,608
# violations after the first pass in both, 0 after 15 minutes in the route stage).
# No setup or hold repair runs here: this flow times the partitions on their budget views, on which
# repair_timing chases paths that pass on the real views (r31: 240 endpoints under 0 ps after the swaps,
# 1 in the sign-off). What the route leaves is for flow/scripts/eco_vt.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 3_place.sdc
set block [ord::get_db_block]

# the eco's extraction of this database, before the constraints, which take the port budgets' reference
# from the mean clock arrival on the wires they find (as in flow/scripts/eco.tcl)
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
source $::env(FLOW_SCRIPTS)/route_layers.tcl
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# a clock gate's clock input and gated clock net
proc gate_clock_pins {gate} {
  set clock_pin NULL
  set gated NULL
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set gated $net
    } else {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq "NULL" || $gated eq "NULL"} {
    error "top_eco_lift: [$gate getName] has no clock input or gated clock net"
  }
  return [list $clock_pin $gated]
}

proc lift_gate {name cells} {
  set block [ord::get_db_block]
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "top_eco_lift: no clock gate $name"
  }
  lassign [gate_clock_pins $gate] clock_pin gated
  set before [get_property [get_pins $name/ENA] slack_max]
  # each single-load delay buffer below the gate gives way to a wire from its input net to its load
  set removed {}
  set nets [list $gated]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set again 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set loads [lmap other [$output getITerms] {expr {[$other isOutputSignal] ? [continue] : $other}}]
      set load_master [expr {[llength $loads] == 1 ? [[[[lindex $loads 0] getInst] getMaster] getName] : ""}]
      if {[string match clk_htree_* [$inst getName]] && [string match BUF* $load_master]} {
        set load [lindex $loads 0]
        $load disconnect
        $iterm disconnect
        [$inst findITerm Y] disconnect
        $load connect $net
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set again 1
        break
      }
      lappend nets $output
    }
    if {$again} {
      lappend nets $net
    }
  }
  # the chain stands at the gate until detailed placement legalizes it
  set source [$clock_pin getNet]
  $clock_pin disconnect
  set location [$gate getLocation]
  set k 0
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "top_eco_lift: no master $cell for the lift of $name"
    }
    set inst [odb::dbInst_create $block $master "eco_lift_${k}_$name"]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    # the net's name differs from the cell's: a netlist cannot hold both under one name (r32's
    # netlist failed to read in the sign-off's gate-level simulation)
    set net [odb::dbNet_create $block "eco_lift_net_${k}_$name"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    set source $net
    incr k
  }
  $clock_pin connect $source
  sta::arrivals_invalid
  utl::info FLW 988 [format "top_eco_lift: %s lifted, %d buffers from below it (%s), %d in front; enable setup slack %.1f to %.1f ps (placement estimate for the new nets)" \
    $name [llength $removed] [join $removed " "] $k $before [get_property [get_pins $name/ENA] slack_max]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

remove_fillers
global_route -start_incremental -allow_congestion
foreach gate $::env(ECO_GATE_LIFT) {
  lift_gate $gate $::env(ECO_GATE_LIFT_CELLS)
}

# Without wires repair_design takes the hold buffers for repeaters: in r32 and r33's trials it drove
# 97 um with an HB1xp67 (415 ps at its output after the route).
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  set_dont_use [get_lib_cells */HB*]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  unset_dont_use [get_lib_cells */HB*]
} else {
  utl::info FLW 987 "top_eco_lift: no slew or capacitance violator, no repair_design"
}

# a load within ECO_SPLIT_MARGIN of its slew limit at the far end of a long two-pin net gets a buffer
# midway
# repair_design has no wire estimate here and judges its fixes without wires. In r32 it left two
# 130 um nets that reached 339 ps in the sign-off; the global route's estimate gave them 203 ps, so no
# estimate would have found them. A net whose driver it resized is timed here on its extracted wires,
# and one that it buffered on none, so only what it left near the limit is split. The margin is wider than
# the repair's, since the route that follows moves every wire (r33's trials: wire17565/A from under 256 ps
# to 345.4 ps).
source $::env(FLOW_SCRIPTS)/slew_pins.tcl
set near [near_slew_limit [expr {1.0 - $::env(ECO_SPLIT_MARGIN) / 100.0}]]
set dbu [$block getDbUnitsPerMicron]
set splits {}
foreach pin [get_pins -hierarchical *] {
  if {![dict exists $near [get_full_name $pin]] || [get_property $pin direction] ne "input"} {
    continue
  }
  # a partition's input, whose hold the fast view overstates (ECO_FAST_VT_PIN_HOLD), keeps its wire
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net]] != 2 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    continue
  }
  set driver [get_pins -of_objects $net -filter "direction==output"]
  # a hold buffer's delay is its purpose
  if {[string match hold* [get_name [get_cells -of_objects $driver]]]} {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
  set reach [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]
  if {$reach >= $::env(ECO_SPLIT_REACH)} {
    lappend splits [list $pin [expr {($driver_x + $load_x) / 2.0 / $dbu}] \
      [expr {($driver_y + $load_y) / 2.0 / $dbu}] $reach [get_property $pin slew_max]]
  }
}
foreach split $splits {
  lassign $split pin x y reach slew
  set buffer [insert_buffer -buffer_cell $::env(ECO_SPLIT_CELL) -load_pins [list $pin] -location [list $x $y] \
    -buffer_name eco_split -net_name eco_split_net]
  utl::info FLW 979 [format "top_eco_lift: %s at %.1f ps, %.1f um from its driver, gets %s midway" \
    [get_full_name $pin] $slew $reach [get_full_name $buffer]]
}
sta::arrivals_invalid
report_worst_slack -max
report_worst_slack -min

# only the new and resized cells move in legalization
set new 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  } elseif {![dict exists $cells_before [$inst getName]]} {
    incr new
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental -allow_congestion

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
utl::info FLW 986 "top_eco_lift: $new cells new, $routed nets taken up to be routed again"
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# the routed block's own slack, from a fresh extraction after the database is written, for the next step
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
