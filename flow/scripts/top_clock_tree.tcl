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
# The trunk and h-tree use BUFx16f at up to 90 um a stage. The BUFx24 that the tree builder prefers has
# about 28 ps of delay of its own at these loads, against 21 ps for the BUFx16f.
set tree_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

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

# a buffer between a net and every load on it, placed at the net's driver
proc split_net {master net} {
  set loads {}
  set x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    } else {
      lappend loads $iterm
    }
  }
  if {$x eq ""} {
    lassign [[lindex $loads 0] getAvgXY] found x y
  }
  set output [add_buffer $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# trunk
# from the clk pin in the middle of the north edge straight down the centre channel, which has no rows,
# to a buffer at the spine's edge and one at its middle
set spine_top [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
if {$port_y < $spine_top} {
  utl::error FLW 973 "clk pin at y $port_y, expected on the north edge"
}
set trunk_net [add_buffer $tree_master $port_x [expr {$spine_top - 3.0}] $root]
set trunk_head $::last_buffer
set net [add_buffer $tree_master $centre $spine_y $trunk_net]
set steps 1
set centre_buffer $::last_buffer

# h-tree
# centre to the pair nodes, pair nodes to the column nodes, and each column node straight to the north
# and south partition pins, so every pin sees the same wire and cells
set centre_net $net
foreach pair $pairs {
  set pair_net [add_buffer $tree_master $pair $spine_y $centre_net]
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

# register trees
# The tree builder roots its trees at the clk pin and carries them to the middle of the spine through
# long-wire and delay buffers of its own. Those are removed, and the roots of its trees hang on a buffer
# beside the trunk's last one, so the top's registers share the trunk with the partitions.
set register_net [add_buffer $tree_master $centre $spine_y $trunk_net]
set upstream {}
set roots {}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $trunk_head} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_0_* [$inst getName]]} {
      lappend upstream $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } else {
      lappend roots $iterm
    }
  }
}
foreach iterm $roots {
  $iterm disconnect
  $iterm connect $register_net
}
foreach inst $upstream {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
utl::info FLW 976 "[llength $upstream] buffers of the tree builder's between the clk pin and its [llength $roots] tree roots removed"

# clock gates
# The tree builder carries the top's clock gates on a tree of their own, which in r14 put them 10 to 14
# buffers below its root and 320 ps after it (gate clock pins at 433 to 506 ps from the clk pin), while
# the gates of the tracker's entries lie within 20 um of each other. That tree above the gates is taken
# down. The gates hang instead on a register h-tree beside the partitions' one: the register root at the
# centre, a buffer at each pair node, a buffer at each column node nearest to gates, and one buffer per
# group of gates within 15 um, placed among them. The trees below the gates stay as the builder made them.
set gate_pins {}
set feed_buffers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clk [$inst findITerm CLK]
  set net [$clk getNet]
  set path {}
  while {$net ne "NULL" && $net ne $register_net} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] ||
        [string match clk_htree_* [$driver getName]]} {
      set net NULL
      break
    }
    lappend path $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq $register_net} {
    lappend gate_pins $clk
    foreach buffer $path {
      dict set feed_buffers [$buffer getName] $buffer
    }
  }
}
foreach clk $gate_pins {
  $clk disconnect
}
set roots [lmap iterm $roots {expr {[dict exists $feed_buffers [[$iterm getInst] getName]] ? [continue] : $iterm}}]
# the builder's buffers above the gates go once nothing else hangs on them, the lowest first
set removed_feed 0
while {1} {
  set bare {}
  dict for {name buffer} $feed_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      lappend bare $name
    }
  }
  if {![llength $bare]} {
    break
  }
  foreach name $bare {
    set buffer [dict get $feed_buffers $name]
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    dict unset feed_buffers $name
    incr removed_feed
  }
}

set gate_pairs {}
foreach pair $pairs {
  dict set gate_pairs $pair [add_buffer $tree_master $pair [expr {$spine_y + 2.0}] $register_net]
}
set by_column {}
foreach clk $gate_pins {
  lassign [$clk getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set nearest [lindex [lsort -command [list apply {{x a b} {expr {abs($a - $x) < abs($b - $x) ? -1 : abs($a - $x) > abs($b - $x) ? 1 : 0}}} $x] $columns] 0]
  dict lappend by_column $nearest [list $clk $x [ord::dbu_to_microns $y]]
}
set gate_groups 0
dict for {column gates} $by_column {
  set pair [lindex [lsort -command [list apply {{x a b} {expr {abs($a - $x) < abs($b - $x) ? -1 : abs($a - $x) > abs($b - $x) ? 1 : 0}}} $column] $pairs] 0]
  set feed_net [add_buffer $tree_master $column [expr {$spine_y + 2.0}] [dict get $gate_pairs $pair]]
  lappend roots [$::last_buffer findITerm A]
  set groups {}
  foreach gate $gates {
    lassign $gate clk x y
    dict lappend groups [list [expr {int(floor($x / 15.0))}] [expr {int(floor($y / 15.0))}]] $gate
  }
  dict for {key group} $groups {
    # at most 24 gates on one buffer, split along x
    set group [lsort -real -index 1 $group]
    for {set first 0} {$first < [llength $group]} {incr first 24} {
      set part [lrange $group $first [expr {$first + 23}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach gate $part {
        set sum_x [expr {$sum_x + [lindex $gate 1]}]
        set sum_y [expr {$sum_y + [lindex $gate 2]}]
      }
      set group_net [add_buffer $leaf_master [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}] $feed_net]
      foreach gate $part {
        [lindex $gate 0] connect $group_net
      }
      incr gate_groups
    }
  }
}
utl::info FLW 981 [format "%d clock gates off the tree builder's %d buffers above them, onto %d groups under %d column feeds" \
  [llength $gate_pins] $removed_feed $gate_groups [dict size $by_column]]

# gated trees in the fences
# The tree builder places the buffers below a clock gate at the centre of their loads, and legalization
# then pushes them out of the unit's fence into the free strips along the partition edges. In r29 the
# roots of the tracker's 64 entry gates and 33 buffers below them came to lie in 18 x 2 um of the south
# strip, 14 um under the gates, and the first global route could not clear that spot (5,679 overflow
# after 45 iterations, r28 just cleared it). Each buffer below a gate that sits in a fence joins the
# fence and goes to the centre of its loads, the lowest first.
proc tree_below {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend buffers {*}[tree_below $output]
    }
    lappend buffers $inst
  }
  return $buffers
}

set moved_gated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [set group [$inst getGroup]] eq "NULL"} {
    continue
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach buffer [tree_below $output] {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }
    set x [expr {min(max($sum_x / $loads, [$box xMin]), [$box xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($sum_y / $loads, [$box yMin]), [$box yMax] - [[$buffer getMaster] getHeight])}]
    if {[$buffer getGroup] ne $group} {
      if {[$buffer getGroup] ne "NULL"} {
        [$buffer getGroup] removeInst $buffer
      }
      $group addInst $buffer
    }
    $buffer setLocation $x $y
    incr moved_gated
  }
}
utl::info FLW 988 "$moved_gated buffers below clock gates placed in their gates' fences"

set_propagated_clock [all_clocks]

# slow-corner arrival at every top register clock pin, by the net that drives it
proc leaf_arrivals {} {
  estimate_parasitics -placement
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] [dict get $corners slow]
  }
  return [dict map {name times} $leaves {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set output [$other getNet]
      }
    }
    if {$output eq "NULL"} {
      lappend found $net
    } else {
      lappend found {*}[registers_below $output]
    }
  }
  return [lsort -unique $found]
}

# gated against free
# each root of the tree builder's gets delay buffers ahead of it until its registers' mean arrival
# is within half a buffer of the latest root's
set leaves [leaf_arrivals]
set root_means {}
foreach iterm $roots {
  set times {}
  set output NULL
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal]} {
      set output [$other getNet]
    }
  }
  if {$output eq "NULL"} {
    continue
  }
  foreach leaf [registers_below $output] {
    if {[dict exists $leaves [$leaf getName]]} {
      lappend times [dict get $leaves [$leaf getName]]
    }
  }
  if {[llength $times]} {
    dict set root_means $iterm [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $root_means]]
set padded 0
dict for {iterm mean} $root_means {
  set count [expr {int(round(($latest - $mean) / 30e-12))}]
  lassign [[$iterm getInst] getLocation] root_x root_y
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set net [add_buffer $delay_master [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] [$iterm getNet]]
    $iterm disconnect
    $iterm connect $net
    incr padded
  }
  utl::info FLW 977 [format "tree root %s: registers at %.1f ps, %d delay buffers" \
    [[$iterm getInst] getName] [expr {$mean * 1e12}] $count]
}

# long free leaves
# The tree builder's register tree spans the whole spine in a box 16 um tall, and some of its leaf nets
# run over 200 um, which puts their far registers 80 ps behind the rest. The registers of a leaf that
# lie more than 25 um west or east of its driver get a copy of that driver of their own, placed among
# them and fed from the driver's input. Only leaves reached from the register root through buffers
# count, so that no register changes its clock or its gate.
proc free_leaves {net} {
  set found {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [dict merge $found [free_leaves $output]]
      }
    } elseif {![string match ICG* $master]} {
      incr registers
    }
  }
  if {$registers} {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [$driver getLocation] x y
    dict set found [$net getName] [list $net $x $y $registers]
  }
  return $found
}
set reach [ord::microns_to_dbu 25]
set split_leaves 0
dict for {name leaf} [free_leaves $register_net] {
  lassign $leaf net x y
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set input [$driver findITerm A]
  if {$input eq "NULL"} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    if {abs($px - $x) > $reach} {
      dict lappend far [expr {$px < $x ? "west" : "east"}] [list $iterm $px $py]
    }
  }
  dict for {side group} $far {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set output [add_buffer [$driver getMaster] [ord::dbu_to_microns [expr {int($sum_x / [llength $group])}]] \
      [ord::dbu_to_microns [expr {int($sum_y / [llength $group])}]] [$input getNet]]
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr split_leaves
  }
}
utl::info FLW 980 "$split_leaves far groups of free registers on leaf buffers of their own"

# wide leaves
# A leaf net whose registers span more than TOP_LEAF_SPAN um (half perimeter), or see more than
# TOP_LEAF_SLEW ps of clock slew (slow corner, placement wires), is split across its longer side: the
# half farther from the leaf buffer gets a copy of it, placed among that half and fed from the same
# input, so that no register changes its clock or its gate. In r18 the tracker's entry registers hung
# eight to a leaf over 38 by 35 um, on 100 um of wire largely on M3 and M4, and reached 90.8 ps at the
# slow corner on the routed wires (86.3 ps at the typical one against 60 ps) where placement wires
# gave 49.9 ps.
proc leaf_nets {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name [[$iterm getNet] getName]
    set slew [sta::time_ui_sta [get_property $pin slew_max]]
    if {![dict exists $found $name] || $slew > [dict get $found $name]} {
      dict set found $name $slew
    }
  }
  return $found
}
set span_limit [ord::microns_to_dbu $::env(TOP_LEAF_SPAN)]
set slew_limit [expr {$::env(TOP_LEAF_SLEW) * 1e-12}]
set wide_leaves 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set split 0
  dict for {name slew} [leaf_nets] {
    set net [$block findNet $name]
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span_limit && $slew <= $slew_limit} {
      continue
    }

    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    lassign [$driver getLocation] dx dy
    set driver_at [expr {$axis == 1 ? $dx : $dy}]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / double([llength $high])}]
    set far [expr {abs($low_mean - $driver_at) > abs($high_mean - $driver_at) ? $low : $high}]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $far {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set output [add_buffer [$driver getMaster] [ord::dbu_to_microns [expr {int($sum_x / [llength $far])}]] \
      [ord::dbu_to_microns [expr {int($sum_y / [llength $far])}]] [[$driver findITerm A] getNet]]
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr split
  }
  incr wide_leaves $split
  utl::info FLW 983 "wide leaf round $round: $split leaf nets split"
  if {$split == 0} {
    break
  }
}

# feed nets
# Every leaf copy above hangs on its leaf buffer's input net, so one feed net of the tree builder's can
# gather many leaf buffers spread over half the block. In r20 clknet_2_3__leaf_clk_regs carried 46 of
# them over 221 um from one BUFx8: 396 to 448 ps of slew at their inputs on the routed wires (slow
# corner), 113 ps of wire delay to the farthest, and its registers, the tracker's broadcast data among
# them, up to 60 ps after the port registers' mean at the fast corner. A feed net (one with buffers among
# its loads) that has more than TOP_FEED_FANOUT loads, or more than TOP_FEED_SLEW ps of slew at a load
# (slow corner, placement wires), gets a level of buffers: its loads in runs along its longer side, at
# most TOP_FEED_FANOUT a run and TOP_FEED_RUN um long, each run on a BUFx12f placed among it and fed
# from the net, whose own driver becomes a BUFx16f. Every load of the net gets the same one buffer, so
# the balance among them holds; the leaf steps below even out the rest. A net whose loads would each
# get a buffer of their own is left alone.
proc feed_nets {net} {
  set found {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr buffers
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[feed_nets $output]
      }
    }
  }
  if {$buffers} {
    lappend found $net
  }
  return $found
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set slew [sta::time_ui_sta [get_property $pin slew_max]]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set feed_fanout $::env(TOP_FEED_FANOUT)
set feed_slew [expr {$::env(TOP_FEED_SLEW) * 1e-12}]
set feed_run [ord::microns_to_dbu $::env(TOP_FEED_RUN)]
set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_roots [list $register_net]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend feed_roots $output
    }
  }
}
estimate_parasitics -placement
set fed 0
set feed_buffers 0
foreach root $feed_roots {
  foreach net [feed_nets $root] {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "NULL" || [llength $loads] < 2} {
      continue
    }
    set slew [worst_load_slew $net]
    if {[llength $loads] <= $feed_fanout && $slew <= $feed_slew} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set runs {}
    set run {}
    foreach load [lsort -integer -index $axis $loads] {
      if {[llength $run] && ([llength $run] >= $feed_fanout ||
          [lindex $load $axis] - [lindex $run 0 $axis] > $feed_run)} {
        lappend runs $run
        set run {}
      }
      lappend run $load
    }
    lappend runs $run
    # a run of one load apiece only adds a stage (the register root's net, four loads over the spine)
    if {[llength $runs] == [llength $loads]} {
      continue
    }
    foreach run $runs {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $run {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      foreach load $run {
        [lindex $load 0] disconnect
      }
      set output [add_buffer $feed_master [ord::dbu_to_microns [expr {int($sum_x / [llength $run])}]] \
        [ord::dbu_to_microns [expr {int($sum_y / [llength $run])}]] $net]
      foreach load $run {
        [lindex $load 0] connect $output
      }
      incr feed_buffers
    }
    if {[string match BUF* [[$driver getMaster] getName]]} {
      $driver swapMaster $tree_master
    }
    utl::info FLW 984 [format "feed net %s: %d loads, %.1f ps of slew, on %d buffers" [$net getName] \
      [llength $loads] [expr {$slew * 1e12}] [llength $runs]]
    incr fed
  }
}
utl::info FLW 985 "$fed feed nets on $feed_buffers buffers of their own"

# leaf target
# the 90th percentile of the leaf nets' register arrivals, as it stands after the roots are balanced
set leaves [leaf_arrivals]
set means [lsort -real [dict values $leaves]]
set target [lindex $means [expr {int(0.90 * ([llength $means] - 1))}]]
utl::info FLW 979 [format "leaf nets from %.1f to %.1f ps, median %.1f" [expr {[lindex $means 0] * 1e12}] \
  [expr {[lindex $means end] * 1e12}] [expr {[lindex $means [expr {[llength $means] / 2}]] * 1e12}]]
# late leaves
# Leaf nets more than 15 ps after the target get a repeater halfway along the wire into their leaf
# buffer, where that wire is over 80 um long. In the gate h-tree trial the latest registers (up to 646 ps
# against a median near 575) hung on leaf buffers 165 um from their driver, whose wire alone cost 165 ps;
# on a wire of 52 um a repeater made its leaf later, not earlier. r27 also looked above the leaf buffer,
# through up to four buffers, and put two BUFx8 on the 190 um wire from a leaf buffer to a feed buffer of
# the feed step's: the registers below came 41 ps later (655.1 ps), so the step looks at the leaf's own
# wire only; the stragglers step below takes those registers.
set repeaters 0
dict for {name mean} $leaves {
  if {$mean <= $target + 15e-12} {
    continue
  }
  set leaf_driver NULL
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    continue
  }
  set input [$leaf_driver findITerm A]
  set input_net [$input getNet]
  set driver NULL
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] dx dy
  lassign [$leaf_driver getLocation] lx ly
  if {abs($dx - $lx) + abs($dy - $ly) <= [ord::microns_to_dbu 80]} {
    continue
  }
  set net [add_buffer $leaf_master [ord::dbu_to_microns [expr {($dx + $lx) / 2}]] \
    [ord::dbu_to_microns [expr {($dy + $ly) / 2}]] $input_net]
  $input disconnect
  $input connect $net
  incr repeaters
}
utl::info FLW 982 "$repeaters repeaters on long wires into late leaf buffers"

# early leaves
# Leaf nets whose registers come more than 20 ps before the target get one more buffer between their
# driver and their registers, for at most six rounds. The tree builder balances gated against free
# branches only coarsely, which leaves the spread at about 150 ps without this. A leaf buffer adds about
# 40 ps, so a leaf split at 12 ps early landed 28 ps late (the address generator's middle rows at 601 ps
# in the gate h-tree trial, against a median of 547), and leaves of one to four registers were still
# 50 ps early after four rounds.
set leaf_buffers 0
for {set round 0} {$round < 6} {incr round} {
  if {$round > 0 || $repeaters > 0} {
    set leaves [leaf_arrivals]
  }
  set early 0
  dict for {name mean} $leaves {
    if {$mean < $target - 20e-12} {
      split_net $leaf_master [$block findNet $name]
      incr early
    }
  }
  incr leaf_buffers $early
  utl::info FLW 978 [format "leaf round %d: target %.1f ps, %d of %d leaf nets early" \
    $round [expr {$target * 1e12}] $early [dict size $leaves]]
  if {$early == 0} {
    break
  }
}

# stragglers
# A free register (one reached from the register root through buffers only, no clock gate) whose own
# arrival is more than TOP_STRAGGLER ps after the leaf target moves to the free leaf net nearest to it,
# within TOP_STRAGGLER_REACH um of the leaf's driver, whose mean arrival lies within 10 ps of the target.
# In r27 four registers near the west end of the spine (part_rst_n[4], u_apb.format_table[2][0],
# u_coal.ds_lanes[0] and [3]) hung on a copy of a leaf driver placed among them and fed from a leaf buffer
# 190 um east: 601 to 655 ps on the routed wires at the slow corner, against at most 562 ps for every
# other top register. A repeater on that wire made them later (two BUFx8, +41 ps). The register keeps
# its root, so no register changes its clock or its gate, and the leaf steps above stand.
set straggler [expr {$::env(TOP_STRAGGLER) * 1e-12}]
set straggler_reach [ord::microns_to_dbu $::env(TOP_STRAGGLER_REACH)]
set free [free_leaves $register_net]
set leaves [leaf_arrivals]
set near_target {}
dict for {name leaf} $free {
  if {[dict exists $leaves $name] && abs([dict get $leaves $name] - $target) <= 10e-12} {
    lassign $leaf net x y
    dict set near_target $name [list $net $x $y]
  }
}
set moved_registers 0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![dict exists $free [$net getName]] || [dict get $corners slow] <= $target + $straggler} {
    continue
  }
  lassign [$iterm getAvgXY] found px py
  set best NULL
  set best_distance $straggler_reach
  dict for {name leaf} $near_target {
    lassign $leaf leaf_net lx ly
    set distance [expr {abs($px - $lx) + abs($py - $ly)}]
    if {$leaf_net ne $net && $distance <= $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::info FLW 986 [format "straggler %s at %.1f ps: no free leaf near the target within reach" \
      [[$iterm getInst] getName] [expr {[dict get $corners slow] * 1e12}]]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  utl::info FLW 986 [format "straggler %s at %.1f ps (target %.1f): onto %s, %.1f um from its driver" \
    [[$iterm getInst] getName] [expr {[dict get $corners slow] * 1e12}] [expr {$target * 1e12}] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
  incr moved_registers
}
utl::info FLW 987 "$moved_registers straggling registers onto leaf nets near the target"

# delay match
# The top's registers are held to the partition pins' arrival plus the partition's own mean insertion
# (PARTITION_INSERTION, slow then fast), so that paths across the partition edge see no skew at the
# slow corner. Buffers go in ahead of the register roots, or ahead of the h-tree if the registers are late.
# TOP_REGISTER_LEAD (ps, slow corner) holds the top's registers that much ahead of the partitions' mean,
# so that their late tail stays inside the insertion limit.
set lead [expr {[env_var_exists_and_non_empty TOP_REGISTER_LEAD] ? $::env(TOP_REGISTER_LEAD) : 0}]
set insertion [dict create slow [expr {([lindex $::env(PARTITION_INSERTION) 0] - $lead) * 1e-12}] \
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

proc add_delay {count side} {
  upvar #0 register_net register_net centre_buffer centre_buffer delay_master delay_master centre centre spine_y spine_y
  set ::tree_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    if {$side eq "registers"} {
      # a strong buffer here: a BUFx4 driving the register root's long wires cost 103 ps, too coarse a
      # step to match with (r14 trial of the gate h-tree: +31.9 ps after one)
      set register_net [split_net $::tree_master $register_net]
    } else {
      set input [$centre_buffer findITerm A]
      set net [add_buffer $delay_master $centre [expr {$spine_y - 2.0}] [$input getNet]]
      $input disconnect
      $input connect $net
    }
  }
}

# one buffer first to measure its delay, then the rest at once, then at most one more either way
set ::register_net $register_net
set ::centre_buffer $centre_buffer
set ::delay_master $delay_master
set ::centre $centre
set ::spine_y $spine_y
set late [offset $pins $insertion]
set side [expr {[dict get $late slow] < 0 ? "registers" : "partitions"}]
add_delay 1 $side
set added 1
set moved [offset $pins $insertion]
set step [expr {abs([dict get $moved slow] - [dict get $late slow])}]
set count [expr {int(round(abs([dict get $moved slow]) / $step))}]
if {([dict get $moved slow] < 0) == ($side eq "registers") && $count > 0} {
  add_delay $count $side
  incr added $count
  set moved [offset $pins $insertion]
  if {abs([dict get $moved slow]) > $step / 2 && ([dict get $moved slow] < 0) == ($side eq "registers")} {
    add_delay 1 $side
    incr added
    set moved [offset $pins $insertion]
  }
}
set late $moved
utl::info FLW 975 [format "%d root, %d leaf and %d matching delay buffers (%s); top registers against the partitions' own: slow %+.1f ps, fast %+.1f ps" \
  $padded $leaf_buffers $added $side [expr {[dict get $late slow] * 1e12}] [expr {[dict get $late fast] * 1e12}]]
