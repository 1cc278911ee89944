# macro clock pins off the tree
# the tree builder puts macros on a tree of their own with a different insertion; the pins are taken off
# here and hung on the register tree's leaves after it is built, so they land with the lane flops
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
    if {$pin ne "" && [get_property $pin is_clock]} {
      lappend ::macro_clock_pins [list $inst [$mterm getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "[llength $::macro_clock_pins] macro clock pins taken off the clock net"
