# twelve delay cells in front of lane 0's low park macro read clock; the clock report must fail on
# that pin's insertion and on the skew
set block [ord::get_db_block]
set macro [$block findInst u_lane0.u_park_lo.u_ram]
set pin [$macro findITerm rclk]
set net [$pin getNet]
lassign [$pin getAvgXY] found x y
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
$pin disconnect
for {set i 0} {$i < 12} {incr i} {
  set cell [odb::dbInst_create $block $master late_clock_$i]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$i]
  [$cell findITerm Y] connect $net
}
$pin connect $net
