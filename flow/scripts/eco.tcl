source $::env(SCRIPTS_DIR)/load.tcl
# the pre-tree constraints, which hold no reference register, since OpenSTA fails after such an input
# delay is replaced; the flow constraints are read below on the extracted wires
load_design 5_route_drt.odb 3_place.sdc
set block [ord::get_db_block]

# extracted parasitics
# the kit has one set of extraction rules, so every corner reads the same file. They are read before the
# constraints, which take the port budgets' reference from the mean clock arrival on the wires they find.
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# the output loads that the constraints set reach the timing only with the parasitics read again
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# a cell's outline and pin shapes; threshold variants of a cell share them, so a swap keeps its wires
set ::footprints {}
proc footprint {master} {
  set name [$master getName]
  if {![dict exists $::footprints $name]} {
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
    # blockages on routing and cut layers only: the threshold implant layers differ between variants
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
        lappend shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ::footprints $name $shape
  }
  return [dict get $::footprints $name]
}

# what stands before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
set wired_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
}

# With ECO_HOLD_BY_VT, hold is first repaired by swapping low-threshold cells on the worst hold path of
# each endpoint to their regular-threshold variant, which keeps their wires, where the cell has setup
# slack to spare; only what that leaves gets hold buffers. (r13 eco: 38 hold buffers and their neighbours
# were 1,553 of the 1,633 nets that its re-route took up, and the router did not converge.)
# margins in the libraries' time unit (ps)
proc hold_by_vt {margin setup_margin} {
  set swaps 0
  for {set pass 0} {$pass < 4} {incr pass} {
    # every path's pins are read before any slack is asked for or any cell swapped, since either leaves
    # the found paths stale
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
    set paths [lmap end $ends {
      lmap point [get_property $end points] {get_full_name [get_property $point pin]}
    }]
    set count [llength $ends]
    set ends {}
    set chosen {}
    foreach path $paths {
      set candidates {}
      foreach name $path {
        # ports on the path are no cells
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        if {![regexp {^(.*_ASAP7_75t_)L$} [get_property $inst ref_name] -> stem]} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup < $setup_margin + 15} {
          continue
        }
        lappend candidates [list $setup [get_full_name $inst] ${stem}R]
      }
      # the cell with the most setup slack first, one a path and pass
      foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate setup name target
        if {[get_lib_cells -quiet */$target] ne ""} {
          dict set chosen $name $target
          break
        }
      }
    }
    dict for {name target} $chosen {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    }
    # the worst slack that the timer keeps is stale after the swaps (-1,099 ps setup against -14.9 ps
    # on its paths in a trial on r13) until its arrivals are found again
    sta::arrivals_invalid
    incr swaps [dict size $chosen]
    utl::info FLW 992 [format "eco hold pass %d: %d endpoints under %.1f ps, %d cells to regular threshold" \
      $pass $count $margin [dict size $chosen]]
    if {[dict size $chosen] == 0} {
      break
    }
  }
  return $swaps
}

# the same for setup: regular-threshold cells on each failing endpoint's worst path go to low threshold
# where the cell has hold slack to spare, every such cell of the path in one pass
proc setup_by_vt {margin hold_margin} {
  set swaps 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
    set paths [lmap end $ends {
      lmap point [get_property $end points] {get_full_name [get_property $point pin]}
    }]
    set count [llength $ends]
    set ends {}
    set chosen {}
    foreach path $paths {
      foreach name $path {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        if {![regexp {^(.*_ASAP7_75t_)R$} [get_property $inst ref_name] -> stem]} {
          continue
        }
        set hold [get_property $pin slack_min]
        if {![string is double -strict $hold] || $hold < $hold_margin + 5} {
          continue
        }
        if {[get_lib_cells -quiet */${stem}L] ne ""} {
          dict set chosen [get_full_name $inst] ${stem}L
        }
      }
    }
    dict for {name target} $chosen {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    }
    sta::arrivals_invalid
    incr swaps [dict size $chosen]
    utl::info FLW 998 [format "eco setup pass %d: %d endpoints under %.1f ps, %d cells to low threshold" \
      $pass $count $margin [dict size $chosen]]
    if {[dict size $chosen] == 0} {
      break
    }
  }
  return $swaps
}
# repair
# Threshold swaps first, for setup (ECO_SETUP_BY_VT) and for hold (ECO_HOLD_BY_VT); then
# slew and capacitance, setup with every move and hold buffers, each against the extracted wires of the
# routed block. The global router takes every net of a cell whose master changes as dirty and drops its
# wires when its incremental session ends (209 nets without parasitics in the sign-off of r15's first
# eco, which routed nothing), and the resizer's swaps outside the session crash; so the project's own
# swaps come before the session, the session is closed only if a cell was added or changed its outline,
# and every net that lost its wires is routed again.
remove_fillers
# A repair with every move to 25 ps changed 223 cells and routed 8,508 nets again in r13, and the
# router stopped at 1,126 violations; swaps keep every cell's outline and pins and so every wire. They
# are made here with replace_cell before the global router's session and the resizer's moves, which
# keeps the wires; the resizer's own swaps dropped them.
if {[env_var_exists_and_non_empty ECO_SETUP_BY_VT]} {
  set sped [setup_by_vt $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
  utl::info FLW 999 "eco: $sped cells swapped to low threshold for setup"
  report_worst_slack -max
  report_worst_slack -min
}
if {[env_var_exists_and_non_empty ECO_HOLD_BY_VT]} {
  set held [hold_by_vt $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_MARGIN)]
  utl::info FLW 993 "eco: $held cells swapped to regular threshold for hold"
  report_worst_slack -min
  report_worst_slack -max
}

global_route -start_incremental
# With ECO_SWAPS_ONLY the eco adds no cell and resizes none: a detailed route in this session takes up
# every guided net of the block (the partition's router made 583 violations out of 17 nets taken up, in
# a trial on r15's routed database with the guides of every other signal net cleared), which at the top
# is a second full route. What the swaps leave is reported here and left to the sign-off.
if {[env_var_exists_and_non_empty ECO_SWAPS_ONLY]} {
  utl::info FLW 989 [format "eco: swaps only; %d slew, %d capacitance violators and hold %.1f ps, setup %.1f ps left" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
} else {
# With ECO_DRV_ONLY_VIOLATORS, slew and capacitance are repaired only where the limits are broken: the
# margin alone added two buffers and their re-route in a partition eco with no violator
set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {![env_var_exists_and_non_empty ECO_DRV_ONLY_VIOLATORS] || $violators > 0} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
} else {
  utl::info FLW 995 "eco: no slew or capacitance violator, no repair_design"
}
# what the swaps leave is repaired with every move, to ECO_SETUP_REST_MARGIN
if {[env_var_exists_and_non_empty ECO_SETUP_BY_VT]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_REST_MARGIN) -repair_tns 100 -verbose
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
# hold buffers may spend setup slack only down to their own margin, since the re-routed wires of the
# changed nets cost some of it again (r09: +10 ps after repair, -5.5 ps after the re-route); after the
# swaps, buffers go only where hold is short of ECO_HOLD_BUFFER_MARGIN
set buffer_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_BUFFER_MARGIN] ? $::env(ECO_HOLD_BUFFER_MARGIN) : $::env(ECO_HOLD_MARGIN)}]
repair_timing -hold -hold_margin $buffer_margin -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -verbose
}

# only new and changed cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [footprint [$inst getMaster]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# wires of every net whose pins changed, moved or were resized are taken up for the router
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
    dict set touched [$net getName] $net
  }
}

# The router finds no pin access on a cell beside a moved or new one while that cell's old wires stand
# (DRT-1231), so every net of the cells within a micron of a changed one is routed again too.
set bin [ord::microns_to_dbu 5.0]
set reach [ord::microns_to_dbu 1.0]
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend moved $inst
  }
}
set neighbours 0
foreach inst $moved {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins [list $bx $by]]} {
        continue
      }
      foreach other [dict get $bins [list $bx $by]] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1 ||
            [[$other getMaster] isBlock]} {
          continue
        }
        # clock nets and nets of more than twelve pins stay: taking one up re-routes it across the
        # block (r13: 339 of the 1,126 violations that its eco's router left were on clock nets)
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]] &&
              [$net getSigType] ne "CLOCK" && [llength [$net getITerms]] <= 12} {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 990 [format "eco: %d cells new or changed, %d nets to route again (%d beside them)" \
  [llength $changed] [dict size $touched] $neighbours]

set lost_early [llength [lmap net [$block getNets] {
  expr {![$net isSpecial] && [$net getWire] eq "NULL" && [dict exists $wired_before [$net getName]] ? 1 : [continue]}
}]]
if {[llength $changed] > 0} {
  global_route -end_incremental
} else {
  utl::info FLW 997 "eco: no cell added or changed in outline; the incremental global route stays open, $lost_early nets without wires so far"
}
global_connect

# every net that had wires before the eco and has none now is routed again, whatever took them up
set lost 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [dict exists $wired_before [$net getName]] &&
      ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr lost
  }
}
utl::info FLW 996 "eco: $lost more nets lost their wires in the repair and are routed again"

# detailed route of the changed nets
# under the route stage's own report name, so that the eco's violations replace the first route's
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
# a pin that still has no access point gets its net taken up too, and the router goes again; the
# pin is named only in the router's log, which is teed for it
# With no net changed the router does not run: the database still holds the global route's guides of
# every net, and a detailed route over the routed block takes all of them up again against the standing
# wires (r15: 560 violations after its first pass, with no net changed). The route stage's wires and its
# own count stand, and an earlier eco's router report is removed so that it is not read for this one.
if {[dict size $touched] == 0} {
  file delete -force $::env(REPORTS_DIR)/5_route_drc.rpt
  utl::info FLW 994 "eco: no net to route again; the router does not run"
}
for {set attempt 1} {[dict size $touched] > 0} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> pin_inst pin_name]} {
    error $message
  }
  # the router's message escapes brackets, which the database may or may not keep in the name
  set inst [$block findInst $pin_inst]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $pin_inst]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $pin_inst for the pin without access point"
  }
  set net [[$inst findITerm $pin_name] getNet]
  utl::warn FLW 991 "eco: no access point at $pin_inst/$pin_name, routing [$net getName] again"
  dict set touched [$net getName] $net

  # every net of the eco is taken up again, so the retry starts where the first attempt did; a retry of
  # the pin's net alone stopped at 1,126 violations in r13
  dict for {name touched_net} $touched {
    if {[$touched_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched_net getWire]
    }
  }
}

# fill and supplies
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# the repaired block's own slack, from a fresh extraction after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
