# The top's last eco step: threshold swaps, on the database that the eco wrote, with SLVT among the
# flavours. Every swap keeps the cell's outline, pins and wires, so nothing is placed or routed again.
# Four kinds, in this order, each against the eco's own extraction after its repair (5_4_eco_after.spef):
#   hold   the capture register of every endpoint whose hold slack is under ECO_HOLD_MARGIN goes from low
#          to regular threshold, where its pins have setup slack to spare; one that then leaves a pin
#          under ECO_FAST_VT_SETUP_MARGIN of setup slack goes back;
#   setup  every cell on the worst path of each endpoint under ECO_FAST_VT_SETUP_MARGIN (of each output
#          port under ECO_FAST_VT_OUTPUT_MARGIN) steps one threshold faster (regular to low, low to
#          SLVT), where the cell's output has hold slack to spare and more on paths into a partition input;
#   gates  with ECO_VT_GATES, a clock gate whose enable misses setup steps one threshold faster, where no
#          register below it loses setup slack under 0 ps or hold slack under ECO_HOLD_MARGIN;
#   slew   the driver of every input pin within ECO_SLEW_MARGIN % of its own slew limit steps one threshold
#          faster, until the pin is inside the margin or the driver is SLVT.
# The SLVT layout and libraries come in with TOP_LATE_VT (flow/tbl_top/config.mk), which only this step
# and the final stage set, so that no earlier stage can choose an SLVT cell.
# In r21 the eco's swaps to low threshold left setup at -72.6 ps inside the tracker, where every data cell
# of the worst path was low threshold already, 2 pins over the slew limit behind long wires, and hold at
# -1.0 ps into a register behind a gated leaf; a trial of these swaps on r21's final database with the
# sign-off's extraction gave setup +7.5 ps with 290 cells to SLVT and hold +2.0 ps at that register.
source $::env(SCRIPTS_DIR)/load.tcl
# the pre-tree constraints, which hold no reference register (as in flow/scripts/eco.tcl); the flow
# constraints are read below on the extracted wires
load_design 5_route.odb 3_place.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# the SLVT masters; the database of the eco has only the flavours of the earlier stages
set lef $::env(TOP_LATE_VT_LEF)
if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
  read_lef -library $lef
}

# The parasitics come before the constraints, which take the port budgets' reference from the mean clock
# arrival on the wires they find. Read after them, as up to r29's trial, the reference came from wires
# without parasitics, and this step judged hold at the input ports 25 ps worse than the eco before it
# (-25.0 ps against +0.4 ps on the same database).
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# the output loads that the constraints set reach the timing only with the parasitics read again
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# a master's outline and pins, without its implant layers, which are all that the flavours differ in
proc outline {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [$mterm getName] [lsort $boxes]
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shape
}

# the same cell in flavour VT (R, L or SL), if it has a library cell and the same outline and pins
proc variant {inst vt} {
  set ref [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $ref -> stem]} {
    return ""
  }
  set target ${stem}$vt
  if {$target eq $ref || [get_lib_cells -quiet */$target] eq ""} {
    return ""
  }
  if {[outline $target] ne [outline $ref]} {
    utl::warn FLW 961 "eco_vt: $target differs from $ref in outline or pins; not swapped"
    return ""
  }
  return $target
}

proc swap {inst target} {
  replace_cell $inst [lindex [get_lib_cells */$target] 0]
}

# the next faster flavour of a cell, or none from SLVT
proc faster {inst} {
  set ref [get_property $inst ref_name]
  return [expr {[string match *_ASAP7_75t_R $ref] ? "L" : [string match *_ASAP7_75t_L $ref] ? "SL" : ""}]
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_FAST_VT_SETUP_MARGIN)

# No cell on a path into a partition input with less than ECO_FAST_VT_PIN_HOLD ps of hold slack goes
# faster, since the partition's fast view passes hold at its inputs by about 14 ps more than flat timing
# of both levels finds (r26: u_part7/bc_data[249] +0.9 ps in the top's sign-off, -13.2 ps flat). The
# cells of a path are swapped together on the slack found before the pass, so the margin covers one
# path's swaps at once. The paths are read once a pass.
set pin_hold_margin $::env(ECO_FAST_VT_PIN_HOLD)
set partition_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet [$inst getName]/*] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
        lappend partition_inputs $pin
      }
    }
  }
}
if {![llength $partition_inputs]} {
  utl::error FLW 968 "eco_vt: no partition input pin found"
}
proc near_partition_hold {limit} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -to $::partition_inputs -slack_max $limit \
                  -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    foreach point [get_property $path points] {
      dict set pins [get_full_name [get_property $point pin]] 1
    }
  }
  return $pins
}
set kept_for_pins 0

# hold: the capture register, whose regular-threshold variant holds its data longer
set to_regular 0
set tried {}
for {set pass 0} {$pass < 2} {incr pass} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1]
  set names [lmap end $ends {get_full_name [get_property $end endpoint]}]
  set count [llength $ends]
  set ends {}
  set chosen {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    # registers only: a clock gate's variant would move its leaf's clock
    if {[get_property $inst is_clock_gate] ||
        ![string match *_ASAP7_75t_L [get_property $inst ref_name]] ||
        [llength [lmap p [get_pins -of_objects $inst] {expr {[get_property $p is_register_clock] ? 1 : [continue]}}]] == 0} {
      continue
    }
    set spare 1
    foreach other [get_pins -of_objects $inst] {
      if {[get_property $other direction] ni {input output}} {
        continue
      }
      set setup [get_property $other slack_max]
      if {[string is double -strict $setup] && $setup < $setup_margin + 15} {
        set spare 0
      }
    }
    set target [variant $inst R]
    if {$spare && $target ne "" && ![dict exists $tried [get_full_name $inst]]} {
      dict set chosen [get_full_name $inst] [list $target [get_property $inst ref_name]]
      dict set tried [get_full_name $inst] 1
    }
  }
  dict for {name change} $chosen {
    swap [get_cells $name] [lindex $change 0]
  }
  sta::arrivals_invalid
  # a regular-threshold register is slower to its outputs too: one whose pins now have less setup slack
  # than the setup margin goes back (r22's first trial: 3 broadcast paths from such registers at -6.0 ps)
  set back 0
  dict for {name change} $chosen {
    set inst [get_cells $name]
    foreach other [get_pins -of_objects $inst] {
      set setup [get_property $other slack_max]
      if {[get_property $other direction] in {input output} && [string is double -strict $setup] &&
          $setup < $setup_margin} {
        swap $inst [lindex $change 1]
        dict unset chosen $name
        incr back
        break
      }
    }
  }
  sta::arrivals_invalid
  incr to_regular [dict size $chosen]
  utl::info FLW 964 [format "eco_vt hold pass %d: %d endpoints under %.1f ps, %d capture registers to regular threshold, %d back" \
    $pass $count $hold_margin [dict size $chosen] $back]
  if {[dict size $chosen] + $back == 0} {
    break
  }
}

# setup: every cell of each failing endpoint's worst path one threshold faster (regular to low, low to
# SLVT) in one pass
# Paths to the output ports take the wider margin ECO_FAST_VT_OUTPUT_MARGIN, since flat timing of both
# levels finds them later than this step and the top's sign-off do (r32: l1_req_data[9] at +11.9 ps in
# the sign-off and -0.4 ps flat, at the slow corner).
set output_margin $::env(ECO_FAST_VT_OUTPUT_MARGIN)
set faster_cells 0
for {set pass 0} {$pass < 6} {incr pass} {
  # every path's pins are read before a cell is swapped, which leaves the found paths stale, and before
  # the next search, which frees them
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 5000 -endpoint_path_count 1]
  set paths [lmap end $ends {
    lmap point [get_property $end points] {get_full_name [get_property $point pin]}
  }]
  set count [llength $ends]
  set ends [find_timing_paths -path_delay max -to [all_outputs] -slack_max $output_margin \
    -group_path_count 5000 -endpoint_path_count 1]
  lappend paths {*}[lmap end $ends {
    lmap point [get_property $end points] {get_full_name [get_property $point pin]}
  }]
  incr count [llength $ends]
  set near_pins [near_partition_hold $pin_hold_margin]
  set ends {}
  set chosen {}
  foreach path $paths {
    foreach name $path {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set next [faster $inst]
      if {$next eq ""} {
        continue
      }
      set hold [get_property $pin slack_min]
      if {![string is double -strict $hold] || $hold < $hold_margin + 5} {
        continue
      }
      if {[dict exists $near_pins $name]} {
        incr kept_for_pins
        continue
      }
      set target [variant $inst $next]
      if {$target ne ""} {
        dict set chosen [get_full_name $inst] $target
      }
    }
  }
  dict for {name target} $chosen {
    swap [get_cells $name] $target
  }
  sta::arrivals_invalid
  incr faster_cells [dict size $chosen]
  utl::info FLW 962 [format "eco_vt setup pass %d: %d endpoints under %.1f ps, %d cells one threshold faster" \
    $pass $count $setup_margin [dict size $chosen]]
  if {[dict size $chosen] == 0} {
    break
  }
}

# clock gates: a gate whose enable misses setup steps one threshold faster (ECO_VT_GATES), for a smaller
# setup time and an earlier gated clock (ICGx1 at the slow corner: 65 ps of setup at regular threshold,
# 47 ps at low, 40 ps at SLVT, and 9 ps less from CLK to GCLK a step). The registers below the gate take
# its clock earlier, so the swap is kept only where none of their data pins loses setup slack under
# 0 ps or hold slack under ECO_HOLD_MARGIN that it had before. In r27 l1_req_ready into the enable of
# u_coal.u_icg_head missed by 3.1 ps, over 300 um from the east edge, with every data cell SLVT already.
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set output [$other getNet]
      }
    }
    if {$output eq "NULL"} {
      lappend found [$inst getName]
    } else {
      lappend found {*}[gated_registers $output]
    }
  }
  return [lsort -unique $found]
}
proc data_slacks {names} {
  set slacks {}
  foreach name $names {
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
      if {[get_property $pin direction] ni {input output} || [get_property $pin is_clock]} {
        continue
      }
      dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  return $slacks
}
set gates_faster 0
if {[env_var_exists_and_non_empty ECO_VT_GATES]} {
  for {set pass 0} {$pass < 2} {incr pass} {
    set names [lmap end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
      get_full_name [get_property $end endpoint]
    }]
    set swapped 0
    set back 0
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {![get_property $inst is_clock_gate]} {
        continue
      }
      set next [faster $inst]
      set target [expr {$next eq "" ? "" : [variant $inst $next]}]
      if {$target eq ""} {
        continue
      }
      set original [get_property $inst ref_name]
      set slack [get_property $pin slack_max]
      set gclk NULL
      foreach iterm [[$block findInst [get_full_name $inst]] getITerms] {
        if {[$iterm isOutputSignal]} {
          set gclk [$iterm getNet]
        }
      }
      if {$gclk eq "NULL"} {
        continue
      }
      set below [gated_registers $gclk]
      set before [data_slacks $below]
      swap $inst $target
      sta::arrivals_invalid
      set keep [expr {[get_property $pin slack_max] > $slack}]
      dict for {data slacks} [data_slacks $below] {
        lassign [dict get $before $data] setup_before hold_before
        lassign $slacks setup hold
        if {[string is double -strict $setup] && [string is double -strict $setup_before] &&
            $setup < 0 && $setup < $setup_before} {
          set keep 0
        }
        if {[string is double -strict $hold] && [string is double -strict $hold_before] &&
            $hold < $hold_margin && $hold < $hold_before} {
          set keep 0
        }
      }
      if {$keep} {
        incr swapped
        utl::info FLW 969 [format "eco_vt gate %s: %s to %s, enable %.1f to %.1f ps, %d registers below" \
          [get_full_name $inst] $original $target $slack [get_property $pin slack_max] [llength $below]]
      } else {
        swap $inst $original
        sta::arrivals_invalid
        incr back
      }
    }
    incr gates_faster $swapped
    utl::info FLW 969 "eco_vt gate pass $pass: $swapped clock gates one threshold faster, $back back"
    if {$swapped == 0} {
      break
    }
  }
}

# port registers: with ECO_PORT_SKEW_TARGET (ps), the clock buffers of each port register whose clock comes
# later than that after the mean of all registers of ECO_PORT_SKEW_CLOCK (at the slow corner, midway between
# early and late, as the constraints' port budgets take it) step one threshold faster, the one nearest the
# register first, one a register and pass. A step is kept only where no data pin of the registers below the
# buffer loses setup slack under 0 ps or hold slack under ECO_HOLD_MARGIN that it had before. Port registers
# are the ends of the paths from the data inputs (not the clocks, nor the inputs of ECO_PORT_SKEW_SKIP,
# whose recovery checks reach nearly every register) and the starts of the paths to the outputs. In r31 the
# tracker's writeback registers came 54.3 ps after the mean at the slow corner, against 47.15 ps (5 % of
# the period), behind two leaf buffers of the top flops' tree at the east end of the spine.
set skew_steps 0
if {[env_var_exists_and_non_empty ECO_PORT_SKEW_TARGET]} {
  set skew_clock $::env(ECO_PORT_SKEW_CLOCK)
  set target [expr {$::env(ECO_PORT_SKEW_TARGET) * 1e-12}]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  set inputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || [dict exists $sources $name]} {
      continue
    }
    set skip 0
    foreach pattern $::env(ECO_PORT_SKEW_SKIP) {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend inputs $port
    }
  }
  set port_registers {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_cells -quiet -of_objects [get_property $end endpoint]]
    if {$inst ne ""} {
      dict set port_registers [get_full_name $inst] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set inst [get_cells -quiet -of_objects [get_property $end startpoint]]
    if {$inst ne ""} {
      dict set port_registers [get_full_name $inst] 1
    }
  }
  set tried {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $skew_clock]
    set sum 0.0
    set late {}
    dict for {pin corners} $latencies {
      set sum [expr {$sum + [dict get $corners slow]}]
    }
    set mean [expr {$sum / [dict size $latencies]}]
    set worst 0.0
    set earliest 0.0
    dict for {pin corners} $latencies {
      set offset [expr {[dict get $corners slow] - $mean}]
      set inst [sta::get_full_name [$pin instance]]
      if {[dict exists $port_registers $inst]} {
        set worst [expr {max($worst, $offset)}]
        set earliest [expr {min($earliest, $offset)}]
        if {$offset > $target} {
          lappend late [list $inst [sta::get_full_name $pin]]
        }
      }
    }
    utl::info FLW 960 [format "eco_vt port pass %d: %d of %d port registers over %.1f ps after the mean of %s (%.1f ps), from %.1f to %.1f ps off it" \
      $pass [llength $late] [dict size $port_registers] [expr {$target * 1e12}] $skew_clock [expr {$mean * 1e12}] \
      [expr {$earliest * 1e12}] [expr {$worst * 1e12}]]
    # the buffer nearest each late register that can still step and was not tried
    set chosen {}
    foreach entry $late {
      set pin [get_pins [lindex $entry 1]]
      for {set depth 0} {$depth < 6} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$driver eq ""} {
          break
        }
        set inst [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $inst ref_name]]} {
          break
        }
        set name [get_full_name $inst]
        set next [faster $inst]
        if {$next ne "" && ![dict exists $tried $name] && [variant $inst $next] ne ""} {
          dict set chosen $name [variant $inst $next]
          break
        }
        set pin [get_pins -of_objects $inst -filter "direction==input"]
      }
    }
    if {![dict size $chosen]} {
      break
    }
    set kept 0
    dict for {name target_cell} $chosen {
      dict set tried $name 1
      set inst [get_cells $name]
      set original [get_property $inst ref_name]
      set below [gated_registers [[[sta::sta_to_db_inst $inst] findITerm Y] getNet]]
      set before [data_slacks $below]
      swap $inst $target_cell
      sta::arrivals_invalid
      set keep 1
      dict for {data slacks} [data_slacks $below] {
        lassign [dict get $before $data] setup_before hold_before
        lassign $slacks setup hold
        if {[string is double -strict $setup] && [string is double -strict $setup_before] &&
            $setup < 0 && $setup < $setup_before} {
          set keep 0
        }
        if {[string is double -strict $hold] && [string is double -strict $hold_before] &&
            $hold < $hold_margin && $hold < $hold_before} {
          set keep 0
        }
      }
      if {$keep} {
        incr kept
        utl::info FLW 960 "eco_vt port: $name $original to $target_cell, [llength $below] registers below"
      } else {
        swap $inst $original
        sta::arrivals_invalid
      }
    }
    incr skew_steps $kept
  }
}

# slew: input pins within the margin of their own limit, by their net's driver
set slew_factor [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
source $::env(FLOW_SCRIPTS)/slew_pins.tcl
set stepped 0
for {set pass 0} {$pass < 2} {incr pass} {
  set chosen {}
  set count 0
  set near [near_slew_limit $slew_factor]
  set near_pins [near_partition_hold $pin_hold_margin]
  set matched 0
  foreach pin [get_pins -hierarchical *] {
    if {![dict exists $near [get_full_name $pin]]} {
      continue
    }
    incr matched
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    incr count
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set hold [get_property $driver slack_min]
      if {![string is double -strict $hold] || $hold < $hold_margin + 5} {
        continue
      }
      if {[dict exists $near_pins [get_full_name $driver]]} {
        incr kept_for_pins
        continue
      }
      set next [faster $inst]
      if {$next ne ""} {
        set target [variant $inst $next]
        if {$target ne ""} {
          dict set chosen [get_full_name $inst] $target
        }
      }
    }
  }
  if {$matched < [llength [lsearch -all [dict keys $near] */*]]} {
    utl::error FLW 967 "eco_vt: [expr {[llength [lsearch -all [dict keys $near] */*]] - $matched}] pins of the slew report not found"
  }
  dict for {name target} $chosen {
    swap [get_cells $name] $target
  }
  sta::arrivals_invalid
  incr stepped [dict size $chosen]
  utl::info FLW 963 [format "eco_vt slew pass %d: %d pins over %.0f %% of their limit, %d drivers one threshold down" \
    $pass $count [expr {100.0 * $slew_factor}] [dict size $chosen]]
  if {[dict size $chosen] == 0} {
    break
  }
}

set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
utl::info FLW 965 [format "eco_vt: %d registers to regular threshold for hold, %d cells one threshold faster for setup, %d clock gates, %d clock buffers for port registers, %d drivers for slew; %d SLVT cells; %d choices held back for hold at partition inputs" \
  $to_regular $faster_cells $gates_faster $skew_steps $stepped $slvt $kept_for_pins]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
