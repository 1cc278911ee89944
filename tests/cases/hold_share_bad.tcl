# hold buffers added for another 11% of the cell area and half of the other cells moved to SLVT; the
# check must fail on both shares
set block [ord::get_db_block]
set area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lappend cells $inst
  }
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set added 0.0
for {set i 900000} {$added < 0.11 * ($area + $added)} {incr i} {
  odb::dbInst_create $block $buffer hold$i
  set added [expr {$added + $buffer_area}]
}

read_lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_*.lef]
set moved 0
foreach inst $cells {
  if {$moved >= 0.5 * [llength $cells]} {
    break
  }
  if {[regexp {^(.*_ASAP7_75t_)[RL]$} [[$inst getMaster] getName] -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr moved
    }
  }
}
