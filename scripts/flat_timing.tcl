set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set mode $::env(MODE)
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set faults {}

# runs in sta, whose link keeps the hierarchy that read_spef -path needs
suppress_msg 1111 1212 1140

proc need {path} {
  if {![file readable $path]} {
    puts "missing $path"
    puts FAIL
    exit 1
  }
  return $path
}

# inputs
# the final netlists and parasitics of both levels as the flow leaves them; the kit has one set of
# extraction rules, so one file serves both corners
set results $root/build/%s/results/asap7/%s/base
set part_netlist [need [expr {[info exists ::env(PART_NETLIST)] ? $::env(PART_NETLIST) : "[format $results tbl_part tbl_part]/6_final.v"}]]
set top_netlist [need [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "[format $results tbl_top tbl_top]/6_final.v"}]]
set part_spef [need [expr {[info exists ::env(PART_SPEF)] ? $::env(PART_SPEF) : "[format $results tbl_part tbl_part]/6_final.spef"}]]
set top_spef [need [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "[format $results tbl_top tbl_top]/6_final.spef"}]]

# libraries of the one corner
# a session holds one corner, so that no latency of another corner leaks into it
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                  SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# both levels, the partition as its own netlist under every copy
read_verilog $part_netlist
read_verilog $top_netlist
link_design tbl_top
set copies [get_cells -quiet u_part*]
if {[llength $copies] != 8} {
  lappend faults "[llength $copies] partition copies in the top netlist, expected 8"
}

read_spef $top_spef
foreach copy $copies {
  read_spef -path [get_full_name $copy] $part_spef
}

# the constraints after the parasitics: the port delays are set from the mean clock arrival at the port
# registers, which the constraints find when they are read (r22: read before the parasitics, the
# reference was 270.7 ps at the fast corner against the top sign-off's 301.9 ps on the same layout)
set ::clock_tree_built 1
read_sdc $root/constraints/tbl_top.$mode.sdc
# the output loads that the constraints set are timed only once the top's parasitics are read again, and
# the partitions' after them: the top's file read alone again put back every net across a partition edge
# as the top's part of it only, so that the loads beyond the pin had no wire (r26: 3,526 drivers
# partially annotated; the wire from place11940 into u_part2/ds_entry[17] timed at 0.0 ps, 78.8 ps with
# both read)
read_spef $top_spef
foreach copy $copies {
  read_spef -path [get_full_name $copy] $part_spef
}
# the park buffer macros inside the partitions have a typical view only, which the partition's own
# constraints derate: delays by 10 % each way and setup and hold checks 10 % larger; the top's
# constraints never see a macro, so the derate is repeated
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_propagated_clock [all_clocks]

# the partition's port budgets in the functional mode (plan, Partition port budgets): the time outside the
# partition that each group may use, counted from the mean clock arrival at its registers
set port_budgets {bc_* 450 ds_* 450 wv_* 450 ws_* 450 rst_n 450 wb_* 500}

# a bad case under tests/cases changes the constraints here before anything is judged
if {[info exists ::env(APPLY)]} {
  source $::env(APPLY)
}

# parasitics
# every driver of a loaded net must carry extracted parasitics. A driver whose net has no load (the
# clock tree's dummy loads, unread input ports) has no wire to extract and is left out
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return -1
  }
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr count
    }
  }
  $iterator finish
  return $count
}

sta::redirect_string_begin
sta::report_parasitic_annotation_cmd "" 1
set report [sta::redirect_string_end]
set section ""
set unannotated ""
set partial ""
set unloaded 0
set bare {}
set partial_names {}
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set section unannotated
    puts $line
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
    puts $line
  } elseif {$section eq "partial" && [regexp {^ (\S+)\s*$} $line -> name]} {
    # a driver one space in; its loads without a wire follow two spaces in
    lappend partial_names $name
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    # a name that cannot be found again counts as loaded, so that it is never passed unseen
    if {[load_count $name] == 0} {
      incr unloaded
    } else {
      lappend bare $name
    }
  }
}
if {$unannotated eq "" || $unloaded + [llength $bare] != $unannotated} {
  lappend faults "the parasitic annotation report could not be read"
} else {
  puts "unannotated drivers of nets with no load: $unloaded"
  puts "unannotated drivers of loaded nets: [llength $bare]"
  foreach name [lrange $bare 0 9] {
    puts "  $name"
  }
  if {[llength $bare]} {
    lappend faults "[llength $bare] loaded net(s) without parasitics, the first driven by [lindex $bare 0]"
  }
}
# a driver whose parasitics miss some of its loads times them with no wire
if {$partial eq "" || [llength $partial_names] != $partial} {
  lappend faults "the partially annotated drivers of the parasitic annotation report could not be read"
} elseif {$partial > 0} {
  lappend faults "$partial driver(s) with parasitics that miss some of their loads, the first [lindex $partial_names 0]"
}

# slack
foreach {kind flag} {setup -max hold -min} {
  set slack [worst_slack $flag]
  set total [total_negative_slack $flag]
  set misses [sta::endpoint_violation_count [string range $flag 1 end]]
  puts [format "flat_%s_%s_%s_wns_ps %.1f" $mode $corner $kind $slack]
  puts [format "flat_%s_%s_%s_tns_ps %.1f" $mode $corner $kind $total]
  puts [format "flat_%s_%s_%s_violations %d" $mode $corner $kind $misses]
  if {$slack < 0} {
    lappend faults [format "%s misses by %.1f ps at %d endpoints in %s at the %s corner" $kind [expr {-$slack}] $misses $mode $corner]
  }
  report_checks -path_delay [string range $flag 1 end] -group_path_count 5 -format end
  report_checks -path_delay [string range $flag 1 end] -fields {slew cap input_pins} -digits 1
}

# partition edge
# the time that each port group takes outside the partition, counted from the mean clock arrival at
# the partition's registers, as its port budgets count; a budget is met while the used time stays under it
# OpenSTA keeps no arrival on a hierarchical pin, so a port is read at its leaf pins inside the copy: the
# loads of an input, the driver of an output
proc timed {pin property} {
  set value [get_property $pin $property]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return $value
  }
  return ""
}

proc inner_pins {port direction} {
  set found {}
  if {[$port net] eq "NULL"} {
    return $found
  }
  set prefix [get_full_name [$port instance]]/
  set iterator [$port connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf] && [string equal -length [string length $prefix] $prefix [get_full_name $pin]] &&
        ($direction eq "in" ? [$pin is_load] : [$pin is_driver])} {
      lappend found $pin
    }
  }
  $iterator finish
  return $found
}

if {$mode eq "func"} {
  # registers as the budgets count them, without the park buffer macros
  set clock_arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[regexp {^(u_part[0-7])/} [get_full_name $pin] -> copy] &&
        [get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_64x64"} {
      set arrival [timed $pin arrival_max_rise]
      if {$arrival ne ""} {
        dict lappend clock_arrivals $copy $arrival
      }
    }
  }
  set period [get_property [get_clocks clk] period]

  set groups {bc_* in ds_* in wv_* in ws_* in rst_n in wb_* out}
  set edge {}
  set unread {}
  set read 0
  foreach copy $copies {
    set name [get_full_name $copy]
    if {![dict exists $clock_arrivals $name]} {
      lappend faults "no clock arrival at the registers of $name"
      continue
    }
    set values [dict get $clock_arrivals $name]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach {group direction} $groups {
      foreach port [get_pins -quiet $name/$group] {
        set used ""
        foreach pin [inner_pins $port $direction] {
          foreach transition {rise fall} {
            set arrival [timed $pin arrival_max_$transition]
            set slack [timed $pin slack_max_$transition]
            if {$arrival eq "" || $slack eq ""} {
              continue
            }
            # arrival and slack are taken of one transition, whose sum is its required time; the latest
            # arrival with the other transition's worst slack would understate an output's used time
            if {$direction eq "in"} {
              set time [expr {$arrival - $mean}]
            } else {
              set time [expr {$period + $mean - $arrival - $slack}]
            }
            if {$used eq "" || $time > $used} {
              set used $time
              set where [list [get_full_name $pin] $arrival $slack]
            }
          }
        }
        if {$used eq ""} {
          lappend unread [get_full_name $port]
          continue
        }
        incr read
        if {![dict exists $edge $group] || $used > [lindex [dict get $edge $group] 0]} {
          dict set edge $group [list $used [get_full_name $port] {*}$where]
        }
      }
    }
  }

  foreach group [dict keys $groups] {
    set label [string trimright $group _*]
    if {![dict exists $edge $group]} {
      lappend faults "no port of the $label group could be read at any partition copy"
      continue
    }
    lassign [dict get $edge $group] used port pin arrival slack
    set budget [dict get $port_budgets $group]
    puts [format "flat_%s_%s_outside_%s_ps %.1f" $mode $corner $label $used]
    puts [format "  at %s, pin %s, arrival %.1f ps, slack %.1f ps, budget %.1f ps" $port $pin $arrival $slack $budget]
    if {$used > $budget} {
      lappend faults [format "the %s group uses %.1f ps outside the partition at %s, over its %.1f ps budget" \
        $label $used $port $budget]
    }
  }
  puts [format "flat_%s_%s_ports_read %d" $mode $corner $read]
  puts [format "flat_%s_%s_ports_unread %d" $mode $corner [llength $unread]]
  foreach port [lrange $unread 0 9] {
    puts "  $port"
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
