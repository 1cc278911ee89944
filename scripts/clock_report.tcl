set level $::env(LEVEL)
set flat [expr {[info exists ::env(FLAT)] && $::env(FLAT)}]
set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set insertion_limit 600.0
set skew_limit 100.0
set faults {}

# the flat mode runs in sta, because OpenROAD's link flattens the partition copies and read_spef -path
# then finds none of their nets; the database mode needs openroad
set openroad [expr {[info commands read_db] ne ""}]
if {$flat == $openroad} {
  puts [expr {$flat ? "the flat mode must run in sta" : "the database mode must run in openroad"}]
  puts FAIL
  exit 1
}
if {$openroad} {
  suppress_message STA 1111
  suppress_message STA 1212
  suppress_message STA 1140
  suppress_message ORD 2056
} else {
  suppress_msg 1111 1212 1140
}

proc need {path} {
  if {![file readable $path]} {
    puts "missing $path"
    puts FAIL
    exit 1
  }
  return $path
}

# a flat run reads through this, so that a warning (a net or pin not found, a cell left unlinked) fails it
set warnings {}
proc read_checked {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match Warning* $line]} {
      lappend ::warnings $line
    } elseif {$line ne ""} {
      puts $line
    }
  }
  if {$failed} {
    puts $message
    puts FAIL
    exit 1
  }
}

# design
# flat: the final netlists with their extracted parasitics, at the top both levels with the partition's
# under every copy; the defaults are where the sign-off runs leave them. CORNER limits a run to one corner
set corners {slow SS fast FF}
if {[info exists ::env(CORNER)]} {
  if {![dict exists $corners $::env(CORNER)]} {
    puts "unknown corner $::env(CORNER)"
    puts FAIL
    exit 1
  }
  set corners [dict filter $corners key $::env(CORNER)]
}
if {!$flat} {
  define_corners {*}[dict keys $corners]
}
set runs $root/build/signoff
set flavors {R RVT L LVT SL SLVT}
if {!$flat} {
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
# a flat run reads every library and names a corner's files and parasitics in a scene, because sta's
# read_spef -corner keeps only the last file it reads for a corner (271,164 drivers left bare at the top)
set libraries {}
dict for {corner process} $corners {
  foreach vt [dict values $flavors] {
    foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    SEQ_${vt}_${process}_nldm_220123.lib] {
      dict lappend libraries $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$file
    }
  }
  dict lappend libraries $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
  if {$level eq "tbl_top" && !$flat} {
    dict lappend libraries $corner $root/build/views/tbl_part_$corner.lib
  }
}
dict for {corner files} $libraries {
  foreach file $files {
    if {$flat} {
      read_checked {
        read_liberty $file
      }
    } else {
      read_liberty -corner $corner $file
    }
  }
}

if {$flat} {
  set part_netlist [need [expr {[info exists ::env(PART_NETLIST)] ? $::env(PART_NETLIST) : "$runs/tbl_part/layout/final.v"}]]
  read_checked {
    read_verilog $part_netlist
    if {$level eq "tbl_top"} {
      read_verilog [need [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$runs/tbl_top/layout/final.v"}]]
    }
    link_design $level
  }
} else {
  source $root/flow/scripts/set_rc.tcl
}

if {$flat} {
  set top_parasitics [expr {[info exists ::env(TOP_PARASITICS)] ? $::env(TOP_PARASITICS) : "$runs/tbl_top/parasitics"}]
  set part_parasitics [expr {[info exists ::env(PART_PARASITICS)] ? $::env(PART_PARASITICS) : "$runs/tbl_part/parasitics"}]
  set copies [expr {$level eq "tbl_top" ? [get_cells -quiet u_part*] : {}}]
  if {$level eq "tbl_top" && [llength $copies] != 8} {
    lappend faults "[llength $copies] partition copies in the top netlist, expected 8"
  }

  dict for {corner process} $corners {
    if {$level eq "tbl_top"} {
      read_checked {
        read_spef -name $corner [need $top_parasitics/$process.spef]
      }
      foreach inst $copies {
        read_checked {
          read_spef -name $corner -path [get_full_name $inst] [need $part_parasitics/$process.spef]
        }
      }
    } else {
      read_checked {
        read_spef -name $corner [need $part_parasitics/$process.spef]
      }
    }
    define_scene $corner -liberty [dict get $libraries $corner] -spef $corner
  }

  # every driver of a loaded net must carry parasitics. A driver whose net has no load (the clock tree's
  # dummy loads, unread inputs) has no wire to extract
  dict for {corner process} $corners {
    sta::redirect_string_begin
    sta::report_parasitic_annotation_cmd $corner 1
    set section ""
    set listed ""
    set seen 0
    set bare 0
    foreach line [split [sta::redirect_string_end] \n] {
      if {[regexp {^Found (\d+) unannotated drivers} $line -> listed]} {
        set section unannotated
      } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
      } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        incr seen
        set pin [sta::find_pin $name]
        set loaded [expr {$pin eq "NULL" || $pin eq ""}]
        if {!$loaded} {
          set iterator [$pin connected_pin_iterator]
          while {[$iterator has_next]} {
            if {[[$iterator next] is_load]} {
              set loaded 1
            }
          }
          $iterator finish
        }
        incr bare $loaded
      }
    }
    if {$listed eq "" || $seen != $listed} {
      lappend faults "the parasitic annotation report of the $corner corner could not be read"
    } elseif {$bare} {
      lappend faults "$bare loaded net(s) without parasitics at the $corner corner"
    }
  }
} else {
  estimate_parasitics -placement
}

# constraints
# read after the parasitics, because the port delays take their reference register from the mean clock
# arrival found while the constraints are read, and on bare wires that mean is early
set ::clock_tree_built 1
if {$flat} {
  read_checked {
    read_sdc $root/constraints/$level.func.sdc
  }
  foreach line [lrange $warnings 0 4] {
    puts $line
  }
  if {[llength $warnings]} {
    lappend faults "[llength $warnings] warning(s) while reading the design"
  }
} else {
  read_sdc $root/constraints/$level.func.sdc
}
set_propagated_clock [all_clocks]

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
# a top read alone holds the macros inside the partition views
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *]
if {![llength $macros] && ($flat || $level eq "tbl_part")} {
  lappend faults "no park buffer macro found"
}
foreach inst $macros {
  foreach name {rclk wclk} {
    lappend sinks [list [get_pins [get_full_name $inst]/$name] rise macro]
  }
}
if {!$flat} {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == tbl_part" *] {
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
set figures {}
foreach key [lsort [dict keys $times]] {
  lassign $key corner group kind
  set values [lsort -real [dict get $times $key]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set figures $key [list [llength $values] $low $mean $high]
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

# by instance
# one line for each corner, instance and kind: the level's own registers first, then the partition copies
set groups [lsort -unique [lmap key [dict keys $figures] {lindex $key 1}]]
set order [concat [list $level] [lsearch -all -inline -not -exact $groups $level]]
foreach corner [dict keys $corners] {
  foreach group $order {
    foreach kind {flop macro partition_pin} {
      set key [list $corner $group $kind]
      if {![dict exists $figures $key]} {
        continue
      }
      lassign [dict get $figures $key] count low mean high
      puts [format "insertion %s %s %s: %d pins, min %.1f, mean %.1f, max %.1f, skew %.1f ps" \
        $corner $group $kind $count $low $mean $high [expr {$high - $low}]]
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
