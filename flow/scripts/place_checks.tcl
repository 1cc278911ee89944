# one session a mode: the mode's own constraints on the placed database, with the supply and macro
# checks in the main mode
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(CHECK_MODE)
set out $::env(REPORTS_DIR)/checks
file mkdir $out

puts "reading constraints/$::env(DESIGN_NAME).$mode.sdc"
read_sdc $::env(CONSTRAINTS_DIR)/$::env(DESIGN_NAME).$mode.sdc
puts "constraints read"
estimate_parasitics -placement

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $out/$mode.check_setup.rpt

# endpoints behind a clock gate in shift
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode the registers
# behind every gate read as unclocked; those endpoints are listed apart and the rest must be none
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
# netlist names escape their brackets in the database
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc gated_register {inst} {
  set clock [$inst findITerm CLK]
  return [expr {$clock ne "NULL" && [clock_gated [$clock getNet]]}]
}

# an endpoint is excused when its own flop, or every register that starts a path to it, sits behind a gate
proc behind_held_gate {name} {
  set block [ord::get_db_block]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  } else {
    set inst [find_inst [file dirname [get_full_name $pin]]]
    if {$inst ne "NULL" && [gated_register $inst]} {
      return 1
    }
  }
  if {$pin eq ""} {
    return 0
  }
  set registers 0
  foreach cell [get_fanin -to $pin -startpoints_only -only_cells] {
    if {![dict exists $::registers [get_full_name $cell]]} {
      continue
    }
    set inst [find_inst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {![gated_register $inst]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

set registers {}
foreach cell [all_registers -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}
set gated 0
set open_endpoints {}
set report [open $out/$mode.check_setup.rpt]
foreach line [split [read $report] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  if {$mode eq "shift" && [behind_held_gate $name]} {
    incr gated
  } else {
    lappend open_endpoints $name
  }
}
close $report
set report [open $out/$mode.unconstrained.rpt w]
puts $report "endpoints behind a held clock gate: $gated"
foreach name $open_endpoints {
  puts $report "open $name"
}
close $report

if {$mode ne "func"} {
  exit
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros
set report [open $out/macros.rpt w]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [expr {[llength $faults] ? [join $faults {; }] : "legal"}]"
}
set failed [catch {check_placement -verbose -report_file_name $out/placement.rpt} message]
puts $report "placement [expr {$failed ? "fails: $message" : "legal"}]"
close $report

# supplies
set report [open $out/supply.rpt w]
set missing 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts $report "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      incr missing
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set result [catch {check_power_grid -net [$net getName] -error_file $out/grid_[$net getName].rpt} message]
    puts $report "grid [$net getName] [expr {$result ? "fails: $message" : "connected"}]"
  }
}
puts $report "unconnected supply pins: $missing"
close $report
