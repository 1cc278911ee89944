source $::env(CONSTRAINTS_DIR)/tbl_top.func.sdc

# the flow leaves the scan enable free so that repair also sees the shift paths, timed here at the core
# period. The enable is static in both modes and only needs a buffered tree.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
