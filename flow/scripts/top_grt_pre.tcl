# the top's global route: layers, the flow-only hold margin on its clk input ports (port_hold_margin.tcl)
# and the slew margin of this stage's repair
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/port_hold_margin.tcl
port_hold_margin $::env(RESULTS_DIR)/4_cts.sdc $::env(TOP_PORT_HOLD_MARGIN)
set ::env(SLEW_MARGIN) $::env(TOP_GRT_SLEW_MARGIN)

# the incremental routes after the stage's repairs go on past overflow as the first route does (see
# GLOBAL_ROUTE_ARGS); the overflow that they leave is in the stage's congestion reports
if {[info commands ::grt_global_route_first] eq ""} {
  rename ::global_route ::grt_global_route_first
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::grt_global_route_first {*}$args]
  }
}
