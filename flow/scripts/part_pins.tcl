set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die dx]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set slice [expr {[ord::dbu_to_microns [$core dx]] / 4.0}]

# writeback on the die edge
# each lane's component and mask bit leave directly above the lane's own slice
foreach lane {0 1 2 3} {
  set names [list wb_mask\[$lane\]]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend names wb_data\[$bit\]
  }
  set x0 [expr {$core_x + $lane * $slice + 1.0}]
  set x1 [expr {$core_x + ($lane + 1) * $slice - 1.0}]
  set_io_pin_constraint -pin_names $names -region top:$x0-$x1
}

# clock at the middle of the spine edge
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list [expr {$die_w / 2.0}] 0] \
  -pin_size {0.024 0.288} -force_to_die_boundary

# everything else on the spine edge
set names {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![string match wb_* $name] && $name ne "clk"} {
    lappend names $name
  }
}
set_io_pin_constraint -pin_names $names -region bottom:*
