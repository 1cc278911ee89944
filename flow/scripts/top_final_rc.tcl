# the platform gives M8 and M9 no resistance, which stops the drop analysis of the final report (PSM-0021);
# these are the extraction rules' figures in ohm per square
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fillers that the grid does not reach are taken out before the database is written: in r18 the grid's
# connectivity check stopped the final report (PSM-0069) on sixteen one-site fillers in the one-site
# rows beside the partitions' corners (x 5.724 um), where no rail runs; their supply pins were the only
# unconnected shapes. Any other unconnected cell stops the stage here.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  utl::teeStringBegin
  set failed [catch {check_power_grid -net $net_name} message]
  set log [utl::teeStringEnd]
  set fillers 0
  foreach {match name} [regexp -all -inline {Unconnected instance (\S+)/\S+ at location} $log] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      error "final: $name ([[$inst getMaster] getName]) has no supply connection on $net_name"
    }
    odb::dbInst_destroy $inst
    incr fillers
  }
  utl::info FLW 970 "final: $fillers fillers without a $net_name rail removed"
  if {$failed && $fillers == 0} {
    error "final: the $net_name grid check failed with no filler to remove: $message"
  }
}
# the grid's model is built again for the check, without the removed cells
psm::clear_solvers
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
