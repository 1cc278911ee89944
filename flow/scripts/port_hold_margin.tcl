# A flow-only hold margin on the core clock's input ports, for the global router's repair.
#
# The ports' budgets count from the register nearest the mean clock arrival, chosen at both corners at
# once. The top's tree is balanced at the slow corner, and its fast-corner spread moves with the wires:
# in runs/r16 the worst port path went from +4.8 ps hold after the tree to -51.7 ps on the extracted
# wires, and 246 of the 259 failing hold endpoints started at a port. The repair on the global route's
# wires therefore sees each clk input's minimum delay lowered by TOP_PORT_HOLD_MARGIN, and the stage
# puts the delays back before it writes its constraints, so that no later stage and no sign-off sees
# the margin. The delays are taken from the stage's own input constraints, line by line, and set again
# with the same clock and reference pin, so that only their value changes.
proc port_hold_margin {sdc margin} {
  set f [open $sdc]
  set text [read $f]
  close $f
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^set_input_delay (\S+) (-clock \[get_clocks \{clk\}\] -min .*\[get_ports \{([^\}]+)\}\])$} \
          $line -> value rest port]} {
      continue
    }
    if {[string match scan_* $port] || $port in {rst_n presetn}} continue
    # with -add_delay the lower value joins the old one and the lower of the two holds, which sets the
    # margin; without it the value is replaced, which takes the margin off again
    if {$margin == 0} { regsub { -add_delay} $rest {} rest }
    eval [list set_input_delay [expr {$value - $margin}]] $rest
    incr count
  }
  if {$count == 0} { error "port_hold_margin: no minimum input delay on clk found in $sdc" }
  puts "\[INFO FLW-0960\] minimum input delay of $count clk input ports lowered by $margin ps"
}
