# ORFS's own stage fits the repair's cells by an incremental route, which ended in congestion at the top
# three times in r18 (GRT-0116, and EST-0005 when allowed). Here congestion is allowed in the incremental
# routes and left to the detailed route. A second full route of the block after the repair was
# tried instead (r20): its congestion iterations, spent on five overflows that it could not remove, moved
# wire from M6 to M2 and put setup at -287.6 ps (TNS -104 ns), against -38.5 ps (TNS -1.8 ns) with the
# incremental route on the same repair.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Every global_route call sets the router's congestion switch anew, so -start_incremental carries
# -allow_congestion too: without it the resizer's own incremental routes during repair stopped r26 with
# GRT-0232 on one track in two gcells at a partition pin, on the partition's edge where its blockage
# leaves a gcell no horizontal track (the detailed router reaches such a pin on its own track, as in
# r17). An incremental route that still ends with overflow goes on when it is that small and stops on
# anything more; the overflowed gcells come from the router's congestion report.
proc end_incremental_route {args} {
  set start [clock seconds]
  set failed [catch {log_cmd global_route -end_incremental {*}$args} message]
  if {$failed && ![string match "*GRT-0232*" $message] && ![string match "*congestion too high*" $message]} {
    error $message
  }
  # the router writes its congestion report when a route ends with overflow
  set report $::env(REPORTS_DIR)/congestion.rpt
  set gcells 0
  if {[file exists $report] && [file mtime $report] >= $start} {
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {[regexp {overflow:(\d+)} $line]} {
        incr gcells
        puts "  $line"
      }
    }
    close $stream
  }
  if {($failed && $gcells == 0) || $gcells > $::env(TOP_GRT_OVERFLOW_GCELLS)} {
    error "incremental global route: $gcells overflowed gcell(s) in $report ($message)"
  }
  if {$gcells > 0} {
    utl::warn FLW 985 "incremental global route ended with overflow in $gcells gcell(s), left to the detailed route"
  }
}

# the platform's layer values, scaled where the routed extraction runs above them (flow/scripts/top_layer_rc.tcl)
source $::env(FLOW_SCRIPTS)/top_layer_rc.tcl
top_layer_rc $::env(TOP_GRT_LAYER_RC)

# partition output buffers
# A partition output whose nearest load lies more than TOP_GRT_PIN_BUFFER_REACH um from its pin gets a
# buffer of the top's at the pin, just outside the partition, which then drives the net. In r27 the
# placement's buffers of 22 scan_out pins lay 33 to 206 um from their pins; u_part7/scan_out[2]'s output
# buffer inside the partition drove 166 um of top wire (137.5 ps, 413 ps of slew at the first top
# buffer in flat timing of both levels), where the partition's view, written for its own output load,
# put scan_out[30] at -1.4 ps and flat timing at -67.5 ps.
proc pin_buffer_fence {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [[ord::get_db_block] findGroup [$region getName]]
      }
    }
  }
  return NULL
}
set block [ord::get_db_block]
set pin_buffer_master [[ord::get_db] findMaster $::env(TOP_GRT_PIN_BUFFER_CELL)]
set reach [ord::microns_to_dbu $::env(TOP_GRT_PIN_BUFFER_REACH)]
set gap [ord::microns_to_dbu 1.0]
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lassign [$other getAvgXY] found ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set pin_box [$bterm getBBox]
      set distance [expr {abs([$pin_box xMin] - $x) + abs([$pin_box yMin] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest <= $reach} {
      continue
    }
    # just outside the edge that the pin lies on
    set edges [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set edge [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
    set bx [expr {$edge == 0 ? [$box xMin] - $gap - [$pin_buffer_master getWidth] : ($edge == 1 ? [$box xMax] + $gap : $x)}]
    set by [expr {$edge == 2 ? [$box yMin] - $gap - [$pin_buffer_master getHeight] : ($edge == 3 ? [$box yMax] + $gap : $y)}]
    set buffer [odb::dbInst_create $block $pin_buffer_master pin_buffer_[incr pin_buffers]]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set group [pin_buffer_fence $bx $by]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    set output [odb::dbNet_create $block pin_buffer_${pin_buffers}_net]
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        $other disconnect
        $other connect $output
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    utl::info FLW 959 [format "partition output %s/%s: nearest load %.1f um away, buffer at the pin" \
      [$inst getName] [[$iterm getMTerm] getName] [ord::dbu_to_microns $nearest]]
  }
}
if {$pin_buffers > 0} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
  source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
}
utl::info FLW 958 "$pin_buffers partition outputs buffered at their pins"

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args

# first route
# The layers are chosen by resistance as well as congestion (TOP_RESISTANCE_AWARE). Without it the
# broadcast nets into the partitions lay largely on M2 and M3, at 30 to 50 ohm/um in the routed
# extraction, and one 150 um stage of them took 440 ps (r19).
set layer_args {}
if {$::env(TOP_RESISTANCE_AWARE)} {
  lappend layer_args -resistance_aware
}
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS) {*}$layer_args
set_propagated_clock [all_clocks]
# the cells' slow-corner limit on every pin, beside the partition views' own limit on their inputs
# (before either, r19 put a BUFx16f into six partition pins over 280 um, 1,582 ps at the far pin)
set_max_transition 320 [current_design]
estimate_parasitics -global_routing
puts "first route:"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew violators [sta::max_slew_violation_count], capacitance violators [sta::max_capacitance_violation_count]"

# repair
# a margin on slew and capacitance, since the top's eco makes threshold swaps only
global_route -start_incremental -allow_congestion
# The router of this release stops an incremental reroute with GRT-0183 (heap underflow in its 3D maze
# route) when a changed net cannot reach its other pins inside the region that it reroutes; later
# releases keep the net's old route instead. In r29 the first repair stopped so on net _03362_ (seven pins
# in the tracker) after 186 buffers, also with -critical_nets_percentage 0 and with no congestion
# iterations in -start_incremental. Taking the repair again after restarting the incremental routes
# stopped on GRT-0172, and the route without the resistance-aware layers, which passes, ended the stage
# at -170.9 ps. The repair leaves the nets of TOP_GRT_HELD_NETS alone.
foreach name $::env(TOP_GRT_HELD_NETS) {
  set_dont_touch [get_nets $name]
}
log_cmd repair_design -verbose -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_SLEW_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
# Both repairs are bounded in iterations. In r26 setup repair held the worst slack at -98.5 ps from its
# 600th iteration to its 1,300th (25 minutes, the budgeted inputs of the far partitions), and hold repair
# fixed 1,516 endpoints in about 610 iterations, then spent more than 1,000 on one scan input that it
# could not fix, inserting and taking back buffers (its -max_passes did not bound that).
# Setup repair takes no buffer out here. In the release run from a clean checkout (r30) the router of
# this release stopped the repair with GRT-0228 (an edge's usage at 65535, a count taken below zero) at
# its 130th iteration, after rounds of buffer removals that the repair took back; a trial with another
# port reference stopped so too (GRT-0229, at the 350th). Buffers are removed again by no later step.
repair_timing_helper -setup -max_iterations $::env(TOP_GRT_SETUP_ITERATIONS) -skip_buffer_removal
# Setup repair takes buffers out (r26: 60 removed on the budgeted paths) and left 40 pins over their slew
# limit on this stage's wires, 58 partition input pins over their 100 ps in the sign-off; slew and
# capacitance are repaired again after it, and after each hold repair.
log_cmd repair_design -verbose -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_SLEW_MARGIN)
# Hold at the partition pins first, on branches of their own (flow/scripts/top_pin_hold.tcl), with the
# margin that the partition views' optimism at the nearest partitions asks (TOP_GRT_PIN_HOLD_MARGIN)
source $::env(FLOW_SCRIPTS)/top_pin_hold.tcl
pin_hold $::env(TOP_GRT_PIN_HOLD_MARGIN) $::env(TOP_GRT_PIN_HOLD_CELL) {*}$::env(TOP_GRT_PIN_HOLD_DELAYS)
repair_timing_helper -hold -max_iterations $::env(TOP_GRT_HOLD_ITERATIONS)
log_cmd repair_design -verbose -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_SLEW_MARGIN)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl

end_incremental_route -congestion_iterations 30 -allow_congestion {*}$layer_args
estimate_parasitics -global_routing
puts "after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew violators [sta::max_slew_violation_count], capacitance violators [sta::max_capacitance_violation_count]"

# hold
# Hold moves by tens of picoseconds when the repair's cells get their wires (-24.3 ps after a repair to
# +2.7 ps in r20's trial), so it is repaired once more on the wires that the detailed route will follow.
global_route -start_incremental -allow_congestion
log_cmd repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN) -setup_margin 0 -max_iterations $::env(TOP_GRT_HOLD_ITERATIONS) \
  -verbose
log_cmd repair_design -verbose -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_SLEW_MARGIN)
detailed_placement
check_placement -verbose
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
end_incremental_route -congestion_iterations 30 -allow_congestion {*}$layer_args
estimate_parasitics -global_routing
puts "after hold repair:"
puts "slew violators [sta::max_slew_violation_count], capacitance violators [sta::max_capacitance_violation_count]"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_metrics 5 "global route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
