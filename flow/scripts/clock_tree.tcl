# leaf nets of the register tree, with no clock gate between them and the root
proc ungated_leaves {} {
  set leaves {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || [clock_gated $net]} {
      continue
    }
    dict set leaves [$net getName] [list $net [$driver getInst]]
  }
  return $leaves
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_gated {net} {
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# clock arrival at register and macro clock pins, reported apart
proc report_insertion {title} {
  set macros [::clock_arrival::macros]
  set times {}
  dict for {clock pins} [::clock_arrival::latencies $macros] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times [list $clock $corner register] $time
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || [$iterm getIoType] ne "INPUT" || ![get_property $pin is_clock]} {
        continue
      }
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {corner time} $corners {
          dict lappend times [list $clock $corner macro] $time
        }
      }
    }
  }
  dict for {key values} $times {
    lassign $key clock corner kind
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    utl::info FLW 940 [format "%s insertion %s %s %s pins: %d, min %.1f, mean %.1f, max %.1f ps" \
      $title $clock $corner $kind [llength $values] [expr {[lindex $values 0] * 1e12}] [expr {$mean * 1e12}] \
      [expr {[lindex $values end] * 1e12}]]
  }
}
