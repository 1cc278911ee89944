# rows under the partitions
# The row halo leaves no rows across the partitions' height, and check_placement then indexes past its
# row grid and stops. A row of one site under the west partitions fills each gap, added after the grid
# because pdngen would look for rails on it (PDN-0179).
set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
  set site [$row getSite]
}
set core [$block getCoreArea]
set height [$site getHeight]
set first [dict get $rows [$core yMin]]
set other [expr {$first eq "R0" ? "MX" : "R0"}]
set x [expr {[[[$block findInst u_part0] getBBox] xMin] + 10 * [$site getWidth]}]
set added 0
for {set y [$core yMin]} {$y + $height <= [$core yMax]} {incr y $height} {
  if {[dict exists $rows $y]} {
    continue
  }
  set orient [expr {(($y - [$core yMin]) / $height) % 2 ? $other : $first}]
  odb::dbRow_create $block partition_row_[incr added] $site $x $y $orient HORIZONTAL 1 [$site getWidth]
}
utl::info FLW 955 "$added rows of one site under the partitions"
