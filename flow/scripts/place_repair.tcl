# setup repair on the placed netlist, ahead of legalization; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
