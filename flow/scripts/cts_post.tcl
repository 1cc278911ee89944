source $::env(FLOW_SCRIPTS)/clock_tree.tcl

# macro clock pins onto the nearest ungated leaf
set leaves [ungated_leaves]
foreach entry $::macro_clock_pins {
  lassign $entry inst pin
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf net driver
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
utl::info FLW 931 "[llength $::macro_clock_pins] macro clock pins moved onto register tree leaves"

# budgets against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_insertion cts

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_insertion repaired
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
