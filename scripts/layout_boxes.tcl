read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# die
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# instances by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(BUF|HB|CLK)} $name]} {
    set kind buffer
  } elseif {[string match TAP* $name]} {
    set kind tap
  } else {
    set kind logic
  }
  if {[regexp {^(clkbuf|clkload|park_clock)} [$inst getName]]} {
    set kind clock
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# blockages and pins
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "[expr {[$blockage isSoft] ? "soft" : "hard"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
