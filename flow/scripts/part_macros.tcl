set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_w [ord::dbu_to_microns [$core dx]]
set core_h [ord::dbu_to_microns [$core dy]]
set row_h 0.27
set site_w 0.054

# lane slices
# lanes 0 and 1 stand back to back at the boundary between their slices, and lanes 2 and 3 the same, so
# every column faces its pins to its own lane and the lane logic channels are about 19, 38 and 19 um
set slice [expr {$core_w / 4.0}]
set boundary(0) [expr {$core_x + round($slice / $site_w) * $site_w}]
set boundary(1) $boundary(0)
set boundary(2) [expr {$core_x + round(3 * $slice / $site_w) * $site_w}]
set boundary(3) $boundary(2)

set park {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane([0-3])[./]u_park_(lo|hi)[./]u_ram$} [$inst getName] -> lane half]} {
    dict set park $lane $half $inst
  }
}
if {[llength [dict keys $park]] != 4} {
  utl::error FLW 901 "park buffers found for lanes [dict keys $park], expected 0 to 3"
}

# park columns
# each lane's two macros stand in the middle band, the low half on the spine side
set master [[dict get $park 0 lo] getMaster]
set macro_w [ord::dbu_to_microns [$master getWidth]]
set macro_h [ord::dbu_to_microns [$master getHeight]]
set rows_below [expr {round(($core_h - 2 * $macro_h) / 2.0 / $row_h)}]
set column_y [expr {$core_y + $rows_below * $row_h}]

# pins on the M4 tracks
# The macro is 28 um tall, a third of a track pitch off the 0.048 um M4 grid, so a macro stacked on
# another had every pin between tracks and the router could not reach some of them (DRT-0255). Each
# macro's y is rounded up so that its pin centres sit on tracks.
set tech_m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $tech_m4] getGridY] track_y next_track_y
set pitch [expr {$next_track_y - $track_y}]
set pin_box [lindex [[lindex [[$master findMTerm {wdata_in[0]}] getMPins] 0] getGeometry] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
proc on_track {y track_y pitch pin_y} {
  set y [ord::microns_to_dbu $y]
  set off [expr {($y + $pin_y - $track_y) % $pitch}]
  return [ord::dbu_to_microns [expr {$off ? $y + $pitch - $off : $y}]]
}

foreach lane {0 1 2 3} {
  if {$lane % 2 == 0} {
    set x [expr {$boundary($lane) - $macro_w}]
    set orient R0
  } else {
    set x $boundary($lane)
    set orient MY
  }
  set y $column_y
  foreach half {lo hi} {
    set inst [dict get $park $lane $half]
    set y [on_track $y $track_y $pitch $pin_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $macro_h}]
  }
}

# pin side keep-out
# every macro input needs room for a few hold buffers in front of its pins, so the placer keeps
# its own cells out of a strip beyond the row halo and leaves the strip to repair
set strip 4.0
set halo $::env(MACRO_ROWS_HALO_X)
foreach lane {0 1 2 3} {
  set lo [[dict get $park $lane lo] getBBox]
  set hi [[dict get $park $lane hi] getBBox]
  set y0 [ord::dbu_to_microns [$lo yMin]]
  set y1 [ord::dbu_to_microns [$hi yMax]]
  if {$lane % 2 == 0} {
    set x1 [expr {[ord::dbu_to_microns [$lo xMin]] - $halo}]
    set x0 [expr {$x1 - $strip}]
  } else {
    set x0 [expr {[ord::dbu_to_microns [$lo xMax]] + $halo}]
    set x1 [expr {$x0 + $strip}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
