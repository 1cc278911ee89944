source $::env(FLOW_SCRIPTS)/top_clock_tree.tcl
source $::env(FLOW_SCRIPTS)/cts_post.tcl
