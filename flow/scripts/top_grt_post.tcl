# the top's global route: the supplies of the cells that repair added, and the stage's hold as it stands
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
report_worst_slack -min
