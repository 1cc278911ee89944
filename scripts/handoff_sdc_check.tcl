if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set handoff $::env(HANDOFF)
set shared [expr {[info exists ::env(SHARED_PIN)] && $::env(SHARED_PIN)}]
set tolerance 0.1
set faults {}

suppress_msg 1212

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "missing $path"
    puts FAIL
    exit 1
  }
  return $path
}

# the original's worst slacks, as the sign-off's session gave them
set original {}
set record [open [need $::env(ARRIVALS)/$level.$mode.$corner.arrivals]]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] in {setup hold}} {
    dict set original [lindex $line 0] [lindex $line 1]
  }
}
close $record

# the hand-off alone: its netlist, parasitics and constraints, at the top with the partition's view
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                  SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$file
  }
}
if {$level eq "tbl_part"} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
} else {
  read_liberty [need $handoff/tbl_part_$corner.lib]
}
read_verilog [need $handoff/$level.v]
link_design $level
read_spef [need $handoff/$level.spef]

# the shared pin, for a session of several corners, is only reported
if {!$shared} {
  set tbl_corner $corner
}
read_sdc [need $handoff/$level.$mode.sdc]

set label [expr {$shared ? "shared pin" : "corner pin"}]
foreach {kind flag} {setup -max hold -min} {
  set slack [worst_slack $flag]
  set before [dict get $original $kind]
  set difference [expr {$slack - $before}]
  puts [format "handoff_sdc %s %s %s %s: original %.2f ps, hand-off %.2f ps, difference %.2f ps (%s)" \
    $level $mode $corner $kind $before $slack $difference $label]
  if {!$shared && abs($difference) > $tolerance} {
    lappend faults [format "%s.%s.sdc at the %s corner: %s slack %.2f ps against %.2f ps of the original" \
      $level $mode $corner $kind $slack $before]
  }
}

foreach fault $faults {
  puts $fault
}
if {[llength $faults]} {
  puts FAIL
  exit 1
}
puts PASS
