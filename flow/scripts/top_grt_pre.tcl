# the top's global route: layers, the flow-only hold margin on its clk input ports (port_hold_margin.tcl)
# and the slew margin of this stage's repair
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/port_hold_margin.tcl
port_hold_margin $::env(RESULTS_DIR)/4_cts.sdc $::env(TOP_PORT_HOLD_MARGIN)
set ::env(SLEW_MARGIN) $::env(TOP_GRT_SLEW_MARGIN)
