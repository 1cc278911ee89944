# broadcast registers
# The registers of the shared broadcast (bc_* but the per-partition bc_mask) drive loads from the west end
# of the spine to the east one, so the wire length that the placer minimizes is the same wherever they sit
# between them. It kept them beside the return port registers at the east end of the tracker: in r28 the
# path to u_part0 crossed 415 um and ten buffers and used 477.9 ps outside the partition against its
# 450 ps budget. They move here to the west end of the tracker's fence, next to the middle of their loads,
# with the buffer trees that the timing-driven placement gave their nets taken out, so that the repair
# after this step buffers them from there. Held in place through global placement, or in a fence of their
# own, they made the placement diverge (GPL-0307). Their inputs come from the return port registers and
# had over 500 ps of setup slack in r28.
set block [ord::get_db_block]

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# the register and the cells between it and the buffer tree, and the tree's buffers
proc broadcast_source {iterm} {
  set buffers {}
  set inst [net_driver [$iterm getNet]]
  while {$inst ne "NULL" && [is_buffer $inst]} {
    lappend buffers $inst
    set inst [net_driver [single_input $inst]]
  }
  set cells {}
  while {$inst ne "NULL" && [llength $cells] < 3} {
    lappend cells $inst
    if {[is_register $inst]} {
      return [list [lreverse $cells] $buffers]
    }
    set input [single_input $inst]
    set inst [expr {$input eq "NULL" ? "NULL" : [net_driver $input]}]
  }
  return {}
}

set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend parts $inst
  }
}
set sources {}
set tree_buffers {}
foreach mterm [[[lindex $parts 0] getMaster] getMTerms] {
  set name [$mterm getName]
  if {![string match bc_* $name] || [string match bc_mask* $name]} {
    continue
  }
  set register ""
  foreach part $parts {
    set found [broadcast_source [$part findITerm $name]]
    if {$found eq ""} {
      utl::error FLW 953 "[$part getName]/$name: no register behind the broadcast pin"
    }
    lassign $found cells buffers
    if {$register ne "" && $register ne [lindex $cells 0]} {
      utl::error FLW 953 "$name: the partitions' pins are driven from different registers"
    }
    set register [lindex $cells 0]
    lappend tree_buffers {*}$buffers
  }
  dict set sources [$register getName] $cells
}
# each buffer's loads go over to its input net; remove_buffers removed 13,578 buffers here for a list of 2,341
set tree_buffers [lsort -unique $tree_buffers]
foreach buffer $tree_buffers {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# every other row, each register with its inverter beside it, columns west to east from the fence's edge
set region [$block findRegion u_trk]
if {$region eq "NULL"} {
  utl::error FLW 955 "no fence for u_trk"
}
set fence [lindex [$region getBoundaries] 0]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set margin [ord::microns_to_dbu 1.0]
set gap [ord::microns_to_dbu 0.4]
set first_row [expr {([$fence yMin] - [$core yMin] + $row_height - 1) / $row_height}]
set last_row [expr {([$fence yMax] - [$core yMin]) / $row_height - 1}]
set rows [expr {($last_row - $first_row) / 2 + 1}]
set column_width 0
dict for {name cells} $sources {
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set column_width [expr {max($column_width, $width + $gap)}]
}
set index 0
foreach name [lsort -dictionary [dict keys $sources]] {
  set column [expr {$index / $rows}]
  set row [expr {$first_row + 2 * ($index % $rows)}]
  set x [expr {[$fence xMin] + $margin + $column * $column_width}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + $row * $row_height}]
  foreach cell [dict get $sources $name] {
    $cell setLocation $x $y
    incr x [[$cell getMaster] getWidth]
  }
  incr index
}
utl::info FLW 954 [format "%d broadcast registers moved to x %.1f to %.1f um, %d buffers of their trees removed" \
  [dict size $sources] [ord::dbu_to_microns [expr {[$fence xMin] + $margin}]] \
  [ord::dbu_to_microns [expr {[$fence xMin] + $margin + ($index + $rows - 1) / $rows * $column_width}]] \
  [llength $tree_buffers]]

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# buffers at the top's own scan ports
# port buffering runs before the chains are stitched, so these ports reach their chains' flops bare
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set added 0
for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    # a port counts as buffered only if its net holds the port and one buffer and nothing else; in r19
    # a buffer among the last flop's other loads passed for one
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1 &&
        [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }

    set name [string map {[ _ ] {}} $port]_buffer
    set buffer [odb::dbInst_create $block $master $name]
    set new [odb::dbNet_create $block ${name}_net]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $new
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new
    } else {
      $bterm disconnect
      $bterm connect $new
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new
    }

    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 932 "$added scan ports of the top's own chains buffered"
