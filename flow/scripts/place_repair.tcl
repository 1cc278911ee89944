# setup repair on the placed netlist ahead of legalization, with a margin for the skew that the clock
# tree adds across the gated branches (about 60 ps in a partition); hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
