# pins within a factor of their own slew limit, from the slew report
# Each pin's limit is read from the report, since the partition's view puts a tighter limit on its
# inputs than the flow constraints' 320 ps on every other pin.
proc near_slew_limit {factor} {
  sta::redirect_string_begin
  sta::report_slew_checks NULL 100000000 0 1 [sta::parse_scenes_or_all keys] max
  set text [sta::redirect_string_end]
  set pins {}
  set checked 0
  set name ""
  set limit ""
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+)} $line -> name]} {
      set limit ""
    } elseif {[regexp {^max slew\s+(\S+)} $line -> limit]} {
    } elseif {$name ne "" && $limit ne "" && [regexp {^slew\s+(\S+)} $line -> slew]} {
      incr checked
      if {$slew > $limit * $factor} {
        dict set pins $name 1
      }
      set name ""
    }
  }
  if {$checked == 0} {
    utl::error FLW 966 "no pin read from the slew report"
  }
  return $pins
}
