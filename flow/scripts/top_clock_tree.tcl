source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMax]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# partition clock pins
# the pins were taken off the clock net before the tree was built; here they get a tree of their own
set pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst pin net
  if {$net ne [$root getName]} {
    utl::error FLW 970 "[$inst getName]/$pin was on $net, not on the clk port's net"
  }
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
}
set ::macro_clock_pins {}
if {[llength $pins] != 8} {
  utl::error FLW 971 "[llength $pins] partition clock pins, expected 8"
}

set columns {}
set spine_y 0.0
foreach pin $pins {
  lappend columns [lindex $pin 0]
  set spine_y [expr {$spine_y + [lindex $pin 1] / 8.0}]
}
set columns [lsort -real -unique $columns]
if {[llength $columns] != 4} {
  utl::error FLW 972 "partition clock pins in [llength $columns] columns, expected 4"
}
set pairs [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set centre [expr {([lindex $pairs 0] + [lindex $pairs 1]) / 2}]

# tree cells
# the largest buffer of the tree builder's own, and each one joins the fence it stands in, because a
# fence excludes every other cell
set tree_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match clkbuf_* [$inst getName]] &&
      ($tree_master eq "" || [$master getWidth] > [$tree_master getWidth])} {
    set tree_master $master
  }
}
if {$tree_master eq ""} {
  utl::error FLW 973 "no buffer of the tree builder's found"
}
set delay_master [[ord::get_db] findMaster [regsub {^BUFx\d+f?_} [$tree_master getName] BUFx4_]]

set ::tree_grid [list [ord::microns_to_dbu 0.054] [ord::microns_to_dbu 0.27] [[$block getCoreArea] yMin]]
set ::tree_count 0

proc fence_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [[ord::get_db_block] findGroup [$region getName]]
      }
    }
  }
  return NULL
}

proc add_buffer {master x y input} {
  lassign $::tree_grid site_w row_h core_y
  set block [ord::get_db_block]
  set name clk_htree_[incr ::tree_count]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {round([ord::microns_to_dbu $x] / double($site_w)) * $site_w}]
  set y [expr {$core_y + round(([ord::microns_to_dbu $y] - $core_y) / double($row_h)) * $row_h}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set ::last_buffer $inst
  set group [fence_at $x $y]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# trunk
# from the clk pin east along the spine to the centre, in equal steps of about 55 um
set steps [expr {int(ceil(($centre - $port_x) / 55.0))}]
set net $root
set trunk_head ""
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$port_x + 1.0 + $step * ($centre - $port_x - 1.0) / $steps}]
  set net [add_buffer $tree_master $x $port_y $net]
  if {$trunk_head eq ""} {
    set trunk_head $::last_buffer
  }
}

# h-tree
# centre to the pair nodes with a repeater halfway, pair nodes to the column nodes, and each column node
# straight to the north and south partition pins, so every pin sees the same wire and cells
set centre_net $net
foreach pair $pairs {
  set half [add_buffer $tree_master [expr {($centre + $pair) / 2}] $spine_y $centre_net]
  set pair_net [add_buffer $tree_master $pair $spine_y $half]
  foreach column $columns {
    if {abs($column - $pair) > abs($centre - $pair)} {
      continue
    }
    set column_net [add_buffer $tree_master $column $spine_y $pair_net]
    foreach pin $pins {
      if {[lindex $pin 0] == $column} {
        [lindex $pin 2] connect $column_net
      }
    }
  }
}
utl::info FLW 974 [format "clock trunk of %d buffers to x %.1f, h-tree to columns %s at y %.1f" \
  [expr {$steps + 1}] $centre [join [lmap c $columns {format %.1f $c}] {, }] $spine_y]

# delay match
# The top's registers are held to the partition pins' arrival plus the partition's own mean insertion
# (PARTITION_INSERTION, slow then fast), so that paths across the partition edge see no skew at the
# slow corner. Buffers go in at the clk pin ahead of whichever side is early.
set_propagated_clock [all_clocks]
set insertion [dict create slow [expr {[lindex $::env(PARTITION_INSERTION) 0] * 1e-12}] \
  fast [expr {[lindex $::env(PARTITION_INSERTION) 1] * 1e-12}]]

proc partition_arrival {pins} {
  set sums {}
  foreach pin $pins {
    set iterm [lindex $pin 2]
    set sta_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise] {
      dict for {corner time} $corners {
        dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
      }
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}

proc offset {pins insertion} {
  estimate_parasitics -placement
  set registers [lindex [::clock_arrival::measure clk] 2]
  set partitions [partition_arrival $pins]
  return [dict map {corner time} $registers {
    expr {$time - [dict get $partitions $corner] - [dict get $insertion $corner]}
  }]
}

proc add_delay {root count side} {
  upvar #0 trunk_head trunk_head port_x port_x port_y port_y delay_master delay_master
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set moved {}
    foreach iterm [$root getITerms] {
      if {($side eq "registers") == ([$iterm getInst] ne $trunk_head)} {
        lappend moved $iterm
      }
    }
    set net [add_buffer $delay_master [expr {$port_x + 1.0}] [expr {$port_y + 2.0}] $root]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    if {$side eq "trunk"} {
      set trunk_head $::last_buffer
    }
  }
}

# one buffer first to measure its delay, then the rest at once, then at most one more either way
set ::trunk_head $trunk_head
set ::port_x $port_x
set ::port_y $port_y
set ::delay_master $delay_master
set late [offset $pins $insertion]
set side [expr {[dict get $late slow] < 0 ? "registers" : "trunk"}]
add_delay $root 1 $side
set added 1
set moved [offset $pins $insertion]
set step [expr {abs([dict get $moved slow] - [dict get $late slow])}]
set count [expr {int(round(abs([dict get $moved slow]) / $step))}]
if {([dict get $moved slow] < 0) == ($side eq "registers") && $count > 0} {
  add_delay $root $count $side
  incr added $count
  set moved [offset $pins $insertion]
  if {abs([dict get $moved slow]) > $step / 2 && ([dict get $moved slow] < 0) == ($side eq "registers")} {
    add_delay $root 1 $side
    incr added
    set moved [offset $pins $insertion]
  }
}
set late $moved
utl::info FLW 975 [format "%d delay buffers at the clk pin; top registers against the partitions' own: slow %+.1f ps, fast %+.1f ps" \
  $added [expr {[dict get $late slow] * 1e12}] [expr {[dict get $late fast] * 1e12}]]
