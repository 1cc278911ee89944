set level $::env(LEVEL)
set flat [expr {[info exists ::env(FLAT)] && $::env(FLAT)}]
set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set insertion_limit 600.0
set skew_limit 100.0
set faults {}

suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
suppress_message ORD 2056

# design
# flat: the final netlists with their extracted parasitics, at the top both levels with the partition's
# under every copy; the defaults are where the sign-off runs leave them
set corners {slow SS fast FF}
define_corners {*}[dict keys $corners]
set runs $root/build/signoff
set flavors {R RVT L LVT SL SLVT}
if {$flat} {
  foreach lef [concat [glob $::env(PLATFORM_DIR)/lef/asap7_tech_1x_*.lef] [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
  }
  read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
} else {
  read_db $::env(ODB)
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor]} {
      dict set used $flavor 1
    }
  }
  set flavors [dict filter $flavors script {flavor vt} {dict exists $used $flavor}]

  # a bad case under tests/cases edits the database here before it is judged
  if {[info exists ::env(APPLY)]} {
    source $::env(APPLY)
  }
}

# libraries by corner
dict for {corner process} $corners {
  foreach vt [dict values $flavors] {
    foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
  if {$level eq "tbl_top" && !$flat} {
    read_liberty -corner $corner $root/build/views/tbl_part_$corner.lib
  }
}

if {$flat} {
  read_verilog [expr {[info exists ::env(PART_NETLIST)] ? $::env(PART_NETLIST) : "$runs/tbl_part/layout/final.v"}]
  if {$level eq "tbl_top"} {
    read_verilog [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$runs/tbl_top/layout/final.v"}]
  }
  link_design $level
}
source $root/flow/scripts/set_rc.tcl

set ::clock_tree_built 1
read_sdc $root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]

if {$flat} {
  set top_parasitics [expr {[info exists ::env(TOP_PARASITICS)] ? $::env(TOP_PARASITICS) : "$runs/tbl_top/parasitics"}]
  set part_parasitics [expr {[info exists ::env(PART_PARASITICS)] ? $::env(PART_PARASITICS) : "$runs/tbl_part/parasitics"}]
  dict for {corner process} $corners {
    if {$level eq "tbl_top"} {
      read_spef -corner $corner $top_parasitics/$process.spef
      foreach inst [get_cells -quiet u_part*] {
        read_spef -corner $corner -path [get_full_name $inst] $part_parasitics/$process.spef
      }
    } else {
      read_spef -corner $corner $part_parasitics/$process.spef
    }
  }
} else {
  estimate_parasitics -placement
}
# the slack query also brings the arrivals up to date
puts [format "setup_slack_ps %.1f" [worst_slack -max]]

# clock sinks
# flops by active edge, macro clock pins, and at a top read alone the partitions' clock pins
set sinks {}
foreach edge {rise fall} {
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins -${edge}_clock clk]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_64x64"} {
      lappend sinks [list $pin $edge flop]
    }
  }
}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {$cell eq "fakeregfile_64x64"} {
    foreach name {rclk wclk} {
      lappend sinks [list [get_pins [get_full_name $inst]/$name] rise macro]
    }
  } elseif {$cell eq "tbl_part" && !$flat} {
    lappend sinks [list [get_pins [get_full_name $inst]/clk] rise partition_pin]
  }
}

# late arrival of one edge of clk at a pin, from the arrival at the clk port
# OpenSTA names a path's corner and clock edge only in its tag, so the tag is parsed
proc arrival {pin edge corner} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk (\S) \(clock prop\)} [$path tag] -> found found_edge] &&
          $found eq $corner && $found_edge eq $mark} {
        set time [$path arrival]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    return ""
  }
  return [expr {($latest - [dict get $::port_arrival $corner $edge]) * 1e12}]
}

set port_arrival {}
set clk_port [lindex [[sta::find_pin clk] vertices] 0]
foreach corner [dict keys $corners] {
  foreach edge {rise fall} {
    set paths [$clk_port path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk (\S) } [$path tag] -> found found_edge] && $found eq $corner &&
          $found_edge eq [expr {$edge eq "rise" ? "^" : "v"}]} {
        dict set port_arrival $corner $edge [$path arrival]
      }
    }
    $paths finish
    if {![dict exists $port_arrival $corner $edge]} {
      lappend faults "no $edge arrival of clk at its port at the $corner corner"
      dict set port_arrival $corner $edge 0.0
    }
  }
}

# insertion by instance and kind
# a flat run groups by partition copy, and a level run by level
set times {}
set missing 0
foreach sink $sinks {
  lassign $sink pin edge kind
  set name [get_full_name $pin]
  set group $level
  if {$flat && [regexp {^(u_part[0-7])/} $name -> part]} {
    set group $part
  }
  foreach corner [dict keys $corners] {
    set time [arrival $pin $edge $corner]
    if {$time eq ""} {
      incr missing
      if {$missing <= 5} {
        lappend faults "no clock arrival at $name at the $corner corner"
      }
      continue
    }
    dict lappend times [list $corner $group $kind] $time
  }
}
if {$missing > 5} {
  lappend faults "[expr {$missing - 5}] more sinks without a clock arrival"
}
if {![dict size $times]} {
  lappend faults "no clock sinks found"
}

set spread {}
foreach key [lsort [dict keys $times]] {
  lassign $key corner group kind
  set values [lsort -real [dict get $times $key]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "insertion_%s_%s_%s_pins %d" $corner $group $kind [llength $values]]
  puts [format "insertion_%s_%s_%s_min_ps %.1f" $corner $group $kind $low]
  puts [format "insertion_%s_%s_%s_mean_ps %.1f" $corner $group $kind $mean]
  puts [format "insertion_%s_%s_%s_max_ps %.1f" $corner $group $kind $high]
  if {$high > $insertion_limit} {
    lappend faults [format "insertion at %s %s pins reaches %.1f ps at the %s corner, limit %.0f" \
      $group $kind $high $corner $insertion_limit]
  }

  # partition clock pins are no sinks, so they stay out of the skew
  if {$kind eq "partition_pin"} {
    continue
  }
  if {![dict exists $spread $corner]} {
    dict set spread $corner [list $low $high]
  }
  lassign [dict get $spread $corner] earliest latest
  dict set spread $corner [list [expr {min($earliest, $low)}] [expr {max($latest, $high)}]]
}

# skew over every flop and macro clock pin in the run
dict for {corner range} $spread {
  lassign $range earliest latest
  set skew [expr {$latest - $earliest}]
  puts [format "skew_%s_ps %.1f" $corner $skew]
  if {$skew > $skew_limit} {
    lappend faults [format "skew %.1f ps at the %s corner, limit %.0f" $skew $corner $skew_limit]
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
