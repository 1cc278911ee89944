# setup repair again after legalization
# Legalizing the thin spine fences cost the top up to 60 ps after repair, so repair runs once more on
# the legal placement and only the cells it changed are legalized again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect
