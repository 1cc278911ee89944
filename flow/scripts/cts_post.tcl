source $::env(FLOW_SCRIPTS)/clock_tree.tcl

# macro clock pins on buffers of their own
# each macro's clock pins get a buffer beside them, a sibling of the nearest ungated leaf buffer on
# that leaf's parent net, so that the 25 fF of a macro clock pin does not slow a register leaf
set leaves [ungated_leaves]
set pins_by_macro {}
foreach entry $::macro_clock_pins {
  lassign $entry inst pin
  dict lappend pins_by_macro $inst $pin
}
set count 0
dict for {inst pins} $pins_by_macro {
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf net driver
    if {[$driver findITerm A] eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set name park_clock_buffer_[incr count]
  set buffer [odb::dbInst_create [ord::get_db_block] [$best getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  foreach output [$buffer getITerms] {
    if {[$output isOutputSignal]} {
      $output connect $net
    }
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
}
utl::info FLW 931 "[llength $::macro_clock_pins] macro clock pins on $count buffers beside their macros"

source $::env(FLOW_SCRIPTS)/scan_restitch.tcl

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
