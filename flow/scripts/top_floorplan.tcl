set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set margin 5.0
set channel 10.0

proc snap {value step origin} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set parts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_part([0-7])$} [$inst getName] -> index]} {
    dict set parts $index $inst
  }
}
if {[dict size $parts] != 8} {
  utl::error FLW 950 "found partitions [lsort [dict keys $parts]], expected u_part0 to u_part7"
}
set master [[dict get $parts 0] getMaster]
set part_w [ord::dbu_to_microns [$master getWidth]]
set part_h [ord::dbu_to_microns [$master getHeight]]
set spine [expr {$die_h - 2 * $margin - 2 * $part_h}]
utl::info FLW 951 [format "partition %.2f x %.2f um, spine %.2f um" $part_w $part_h $spine]

# partitions
# north copies at R0 with their spine edge south, south copies mirrored (MX); x steps of 0.432 um
# keep the partitions' M5 pins on the top's tracks and their cells on its sites
set south_y [snap $margin 0.27 $core_y]
set north_y [snap [expr {$die_h - $margin - $part_h}] 0.27 $core_y]
for {set column 0} {$column < 4} {incr column} {
  set x [snap [expr {$margin + $column * ($part_w + $channel)}] 0.432 0]
  set column_x($column) $x
  place_macro -macro_name u_part$column -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name u_part[expr {$column + 4}] -location [list $x $south_y] -orientation MX -exact
}
foreach inst [dict values $parts] {
  $inst setPlacementStatus FIRM
}

# spine units
# west to east in data-flow order, each fenced to a share of the spine by its cell area, with gaps;
# strips of 8 um along both partition edges stay free, because repair and clock buffers join no
# fence and the partition reset registers and the broadcast repeaters belong there
set spine_y0 [expr {$south_y + $part_h + 8.0}]
set spine_y1 [expr {$north_y - 8.0}]
set units {u_apb u_cmd u_agen u_coal u_trk}
foreach unit $units {
  set area($unit) 0.0
  set members($unit) {}
}
set owner {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_apb|u_cmd|u_agen|u_coal|u_trk)[./]} [$inst getName] -> unit]} {
    dict set owner [$inst getName] [list $inst $unit]
  }
}

# unnamed logic
# Synthesis keeps the unit in the registers' names only, and a fence keeps every other cell out. Each
# other cell joins the unit that most of its neighbours belong to, over a few passes; nets of more than
# 16 pins (clock, reset, scan enable, broadcast) cast no vote.
for {set pass 0} {$pass < 6} {incr pass} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $owner $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $owner $other_name]} {
          dict incr votes [lindex [dict get $owner $other_name] 1]
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set found $name [list $inst $best]
    }
  }
  if {![dict size $found]} {
    break
  }
  set owner [dict merge $owner $found]
}
dict for {name entry} $owner {
  lassign $entry inst unit
  set master [$inst getMaster]
  set area($unit) [expr {$area($unit) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lappend members($unit) $inst
}
set total 0.0
foreach unit $units {
  set total [expr {$total + $area($unit)}]
}
set gap 4.0
set x [expr {$margin + 2.0}]
set span [expr {$die_w - 2 * $margin - 4.0 - $gap * ([llength $units] - 1)}]
foreach unit $units {
  set width [expr {$span * $area($unit) / $total}]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x] [ord::microns_to_dbu $spine_y0] \
    [ord::microns_to_dbu [expr {$x + $width}]] [ord::microns_to_dbu $spine_y1]
  set group [odb::dbGroup_create $region $unit]
  foreach inst $members($unit) {
    $group addInst $inst
  }
  utl::info FLW 952 [format "%s: %d cells, %.0f um2, fenced at x %.1f to %.1f" $unit [llength $members($unit)] \
    $area($unit) $x [expr {$x + $width}]]
  set x [expr {$x + $width + $gap}]
}

# pins
# the placer diverges on the fenced spine units while the pins are free, so the pins are placed here,
# beside the partitions, and placed again to the same constraints before placement
source $::env(FLOW_SCRIPTS)/top_pins.tcl
place_pins -hor_layers M4 -ver_layers M5
