set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set out $::env(OUT)
set results $root/build/tbl_top/results/asap7/tbl_top/base
set constraints [file join $root [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]]
set faults {}

suppress_message STA 1212
suppress_message ORD 2056

# libraries of the one corner
# one corner a session, so that the fast view gets the fast delays
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                  SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty -corner $corner $root/build/views/tbl_part_$corner.lib

read_db $results/6_final.odb
read_spef $results/6_final.spef

# timing model
# from the func constraints without the clock drivers, as the partition's views are written
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $constraints/tbl_top.func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
file mkdir $out
write_timing_model -scene $corner -library_name tbl_top_$corner $out/tbl_top_$corner.lib
puts [format "tbl_top %s setup %.2f ps, hold %.2f ps" $corner [worst_slack -max] [worst_slack -min]]

# the port count of the final netlist, a bus by its width
set ports 0
set netlist [open $results/6_final.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?\S+;} $line -> direction range high low]} {
    incr ports [expr {$range eq "" ? 1 : abs($high - $low) + 1}]
  }
  if {[regexp {^\s*endmodule} $line]} {
    break
  }
}
close $netlist

set library [open $out/tbl_top_$corner.lib]
set text [read $library]
close $library
# write_timing_model lists the supply pins as inputs, as in the partition's views
set lib_pins [regexp -all -line {^\s*pin\("[^"]+"\)} $text]
set lib_supply [regexp -all -line {^\s*pin\("(VDD|VSS)"\)} $text]
set lib_signals [expr {$lib_pins - $lib_supply}]
puts "tbl_top_$corner.lib signal pins $lib_signals, netlist ports $ports"
if {$lib_signals != $ports} {
  lappend faults "tbl_top_$corner.lib has $lib_signals signal pins for $ports ports"
}

# abstract
# written once, from the slow session
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # the supply pins are the M8 and M9 straps. The grid makes pins of M9 only, so the M8 straps are added
  # as pins here, in this session alone
  set m8 [$tech findLayer M8]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [lindex [$net getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m8} {
          odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $bpin setPlacementStatus FIRM
  }

  # every occupied layer is blocked whole, then M8 and M9 are given back: above M7 there is only the grid,
  # whose straps are now pins
  write_abstract_lef -bloat_occupied_layers $out/tbl_top.lef.full
  set full [open $out/tbl_top.lef.full]
  set lef [open $out/tbl_top.lef w]
  set section ""
  set skip 0
  while {[gets $full line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set section ""
      set skip 0
    }
    if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {$layer in {M8 M9}}]
    }
    if {!$skip} {
      puts $lef $line
    }
  }
  close $full
  close $lef
  file delete $out/tbl_top.lef.full

  # check
  # the abstract is read back through the LEF reader, so that a file it refuses fails here
  if {[catch {read_lef $out/tbl_top.lef} message]} {
    lappend faults "tbl_top.lef cannot be read: $message"
  } else {
    set master ""
    foreach library [[ord::get_db] getLibs] {
      if {[$library getName] eq "tbl_top"} {
        set master [$library findMaster tbl_top]
      }
    }
    set signals 0
    set supply {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set supply [$mterm getName] [[$box getTechLayer] getName] 1
        }
      }
    }
    set blocked {}
    set whole [list 0 0 [$master getWidth] [$master getHeight]]
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {[regexp {^M\d+$} $layer] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $whole} {
        lappend blocked $layer
      }
    }

    puts "tbl_top.lef signal pins $signals, netlist ports $ports"
    if {$signals != $ports} {
      lappend faults "tbl_top.lef has $signals signal pins for $ports ports"
    }
    foreach name {VDD VSS} {
      set layers [expr {[dict exists $supply $name] ? [lsort [dict keys [dict get $supply $name]]] : {}}]
      puts "tbl_top.lef $name on [join $layers {, }]"
      if {$layers ne {M8 M9}} {
        lappend faults "tbl_top.lef has $name on {$layers}, expected M8 and M9"
      }
    }
    set blocked [lsort -dictionary -unique $blocked]
    puts "tbl_top.lef obstructions over the whole block on [join $blocked {, }]"
    if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
      lappend faults "tbl_top.lef blocks {$blocked} whole, expected M1 to M7"
    }
  }
}

foreach fault $faults {
  puts $fault
}
if {[llength $faults]} {
  puts FAIL
  exit 1
}
puts PASS
