set hold_limit 10.0
set slvt_limit 35.0
set faults {}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "no readable database in ODB"
  puts FAIL
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# a bad case under tests/cases edits the database here before it is judged
if {[info exists ::env(APPLY)]} {
  source $::env(APPLY)
}

# standard cells
# macros, fill, decap and taps are left out of both shares
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set hold_masters {}
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }

  # repair_timing names the buffers of hold repair hold1, hold2 and so on; the top's global route stage
  # names its delay cells at the partition pins pin_hold_<pin>_<n> (flow/scripts/top_pin_hold.tcl)
  if {[regexp {^(hold[0-9]+|pin_hold_.+)$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
    dict incr hold_masters [$master getName]
  }
}

# clock tree
# hold is repaired once the tree is built, so a database without one has nothing to judge
set tree_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr tree_buffers
    }
  }
}

if {$cells == 0} {
  lappend faults "no standard cells in $::env(ODB)"
  set cells 1
}
if {$tree_buffers == 0} {
  lappend faults "no clock tree in $::env(ODB), so hold repair has not run"
}
dict for {name count} $hold_masters {
  if {![regexp {^(BUF|HB)} $name]} {
    lappend faults "$count hold cells are $name, which is no buffer or delay cell"
  }
}

set hold_share [expr {100.0 * $hold_area / $area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
puts [format "cells %d" $cells]
puts [format "cell_area_um2 %.2f" $area]
puts [format "clock_tree_buffers %d" $tree_buffers]
puts [format "hold_buffers %d" $hold_cells]
puts [format "hold_area_um2 %.2f" $hold_area]
puts [format "hold_share_pct %.2f" $hold_share]
puts [format "slvt_cells %d" $slvt_cells]
puts [format "slvt_share_pct %.2f" $slvt_share]

if {$hold_share >= $hold_limit} {
  lappend faults [format "hold buffers take %.2f%% of cell area, limit under %.0f%%" $hold_share $hold_limit]
}
if {$slvt_share > $slvt_limit} {
  lappend faults [format "SLVT cells are %.2f%% of cells, limit %.0f%%" $slvt_share $slvt_limit]
}

foreach fault $faults {
  puts $fault
}
if {[llength $faults]} {
  puts FAIL
  exit 1
}
puts PASS
