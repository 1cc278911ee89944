set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_FIRST_CHAIN)

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 920 "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock
# a synchronizer's first stage travels with its second stage, so that no chain ends on it and it
# feeds nothing but that stage
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set follower {}
set followed {}
dict for {name inst} $flops {
  if {[regexp {^(.*[./])stage1(\W.*)?$} $name -> prefix suffix] && [dict exists $flops ${prefix}stage2$suffix]} {
    dict set follower $name [dict get $flops ${prefix}stage2$suffix]
    dict set followed ${prefix}stage2$suffix 1
  }
}
set units {}
dict for {name inst} $flops {
  if {[dict exists $followed $name]} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $follower $name]} {
    lappend unit [dict get $follower $name]
  }
  dict lappend units [clock_root [$inst findITerm CLK]] [list {*}[location $inst] $unit]
}

# chains per clock
# each clock gets chains in proportion to its flops, at least one
set roots [lsort [dict keys $units]]
if {[llength $roots] > $chains} {
  utl::error FLW 922 "[llength $roots] clocks for $chains chains"
}
set share {}
set left $chains
foreach root $roots {
  dict set share $root 1
  incr left -1
}
while {$left > 0} {
  set best ""
  foreach root $roots {
    set load [expr {double([llength [dict get $units $root]]) / [dict get $share $root]}]
    if {$best eq "" || $load > $best_load} {
      set best $root
      set best_load $load
    }
  }
  dict incr share $best
  incr left -1
}

# order by placement
# a clock's units are cut by x into equal chains, and each chain snakes through strips 5 um wide,
# up one strip and down the next, starting at the spine side
set strip [ord::microns_to_dbu 5.0]
set chain $first_chain
set report {}
foreach root $roots {
  set sorted [lsort -integer -index 0 [dict get $units $root]]
  set count [dict get $share $root]
  set total [llength $sorted]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $sorted [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set x0 [lindex $members 0 0]
    set ordered {}
    foreach member $members {
      set column [expr {([lindex $member 0] - $x0) / $strip}]
      set y [lindex $member 1]
      lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] [lindex $member 2]]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    foreach member $ordered {
      foreach inst [lindex $member 2] {
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain${chain}_[incr length]"]
          $qn connect $net
        } else {
          incr length
        }
      }
    }

    # the scan output leaves its tie-off for the chain's last flop
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[llength [$old getITerms]] == 1 && [string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    lappend report "chain $chain ($root): $length flops"
    incr chain
  }
}
utl::info FLW 923 "[dict size $flops] scan flops stitched into [join $report {, }]"
