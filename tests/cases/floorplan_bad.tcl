# lane 1's low park macro turned to R0, with its pins away from its lane, and one writeback
# bit moved onto the spine edge; the floorplan check must name both
set block [ord::get_db_block]
set macro [$block findInst u_lane1.u_park_lo.u_ram]
$macro setPlacementStatus PLACED
$macro setOrient R0
set pin [lindex [[$block findBTerm {wb_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm {wb_data[0]}]]
odb::dbBox_create $pin $layer 40000 0 40024 288
$pin setPlacementStatus PLACED
