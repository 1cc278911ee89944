# Hold at the partition pins, for the top's global route stage (flow/scripts/top_global_route.tcl).
# Hold repair walks a failing path from its start and puts its cell at the first driver where setup allows
# it, judging setup by the best of the loads it would delay. On the spine that driver is the register that
# feeds all eight partitions, so the hold delay that the nearest partitions need landed on the trunk of
# all eight (r26: a 170 ps HB4xp67 at u_coal.ds_slot[0], the worst budgeted input). This step runs first:
# every partition input pin (the clock aside) under the margin of hold slack gets delay cells of its own
# on its branch, placed at the pin, one per delay_ps of the shortfall, and no more than leave the pin
# setup_reserve ps of setup slack at setup_ps a cell (the cell's delay at the slow corner). The caller
# legalizes and routes them. Tried on r26's tree database after its first route: 359 pins under 15 ps
# (worst -25.0 ps); 723 HB1xp67 at 387 pins left 3 under 15 ps (worst +13.2 ps) with the worst setup
# unchanged (-80.1 ps on the budget views).
proc pin_hold {margin master_name delay_ps setup_ps setup_reserve} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 991 "pin_hold: no master $master_name"
  }
  set inserted 0
  set pins 0
  set capped 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
      if {$pin eq "" || [get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack >= $margin} {
        continue
      }
      incr pins
      set count [expr {int(ceil(($margin - $slack) / $delay_ps))}]
      set setup [get_property $pin slack_max]
      if {[string is double -strict $setup]} {
        set room [expr {int(floor(($setup - $setup_reserve) / $setup_ps))}]
        if {$room < $count} {
          set count [expr {max($room, 0)}]
          incr capped
        }
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      for {set i 0} {$i < $count} {incr i} {
        set name "pin_hold_[$inst getName]_[regsub -all {[\[\]]} [$mterm getName] _]_$i"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $out
        [$buffer findITerm Y] connect $out
        incr inserted
      }
    }
  }
  utl::info FLW 990 "$inserted delay cells at $pins partition input pins under $margin ps of hold, $capped of them held back by setup"
}
