set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set results $root/build/$level/results/asap7/$level/base
set constraints [file join $root [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]]

suppress_message STA 1212
suppress_message ORD 2056

# libraries of the one corner
# The sign-off times one corner a session. With all three loaded, the partition's typical and fast means
# came out 4 and 8 ps early.
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                  SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
if {$level eq "tbl_top"} {
  read_liberty -corner $corner $root/build/views/tbl_part_$corner.lib
}

# final layout, its parasitics and the original constraints
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $constraints/$level.$mode.sdc

# record
# the worst slacks, the mean and chosen pin of every clock, and the arrival of each register clock pin
# that at_mean_arrival ranks (rising and not inverted), all in ps
set record [open $::env(OUT) w]
puts $record [list setup [worst_slack -max]]
puts $record [list hold [worst_slack -min]]

# The registers are ranked by the sign-off's own procedures, so that the pins are those it would choose.
# They are internal to its sdc.tcl, and a change there stops this script with an error.
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
foreach {key pin} [array get ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  puts $record [list chosen $clock [get_full_name $pin]]
  puts $record [list mean $clock [mean_clock_arrival $clock]]
  foreach candidate [dict keys [dict get $registers $clock]] {
    set rising [::clock_arrival::at_vertex [lindex [$candidate vertices] 0] rise 1]
    if {[dict exists $rising $clock]} {
      set time [sta::time_sta_ui [lindex [dict get $rising $clock] 1]]
      puts $record [list arrival $clock [get_full_name $candidate] $time]
    }
  }
}
close $record
puts [format "%s %s %s setup %.2f ps, hold %.2f ps" $level $mode $corner [worst_slack -max] [worst_slack -min]]
