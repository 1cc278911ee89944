# the top's global route: the ports' minimum input delays back to their budgets before the stage writes
# its constraints, then the supplies of the cells that repair added
source $::env(FLOW_SCRIPTS)/port_hold_margin.tcl
port_hold_margin $::env(RESULTS_DIR)/4_cts.sdc 0
estimate_parasitics -global_routing
report_worst_slack -min
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
