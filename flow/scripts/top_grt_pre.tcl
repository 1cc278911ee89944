# the top's global route: its layers
source $::env(FLOW_SCRIPTS)/route_layers.tcl
