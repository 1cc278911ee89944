create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}
set_load 5 [all_outputs]

# functional operation holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# clock crossings
# clk and pclk are asynchronous. Every signal between them enters a tbl_sync chain, and the APB handshake
# keeps its data stable while the request is up, so a path needs a bound of one core period and no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets
# rst_n and presetn are asynchronous at the pins and enter only their two-flop synchronizers, which need
# a bound on the wire and no hold check
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# command
set_input_delay {*}$core -max 520 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core -max 520 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# L1 request
set_input_delay {*}$core -max 420 [get_ports l1_req_ready]
set_input_delay {*}$core -min 0 [get_ports l1_req_ready]
set_output_delay {*}$core -max 420 [get_ports {l1_req_valid l1_req_data*}]
set_output_delay {*}$core -min 0 [get_ports {l1_req_valid l1_req_data*}]

# sector return
set_input_delay {*}$core -max 380 [get_ports {ret_valid ret_tag* ret_data*}]
set_input_delay {*}$core -min 0 [get_ports {ret_valid ret_tag* ret_data*}]
set_output_delay {*}$core -max 380 [get_ports ret_credit]
set_output_delay {*}$core -min 0 [get_ports ret_credit]

# writeback
set_output_delay {*}$core -max 380 [get_ports wb_*]
set_output_delay {*}$core -min 0 [get_ports wb_*]

# APB
set_input_delay {*}$apb -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 2000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan
# chain 35 holds the APB registers and shifts on pclk; the other chains shift on clk
set scan_in_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] \
  scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] \
  scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] \
  scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] \
  scan_in[33] scan_in[34]}
set scan_out_core {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] \
  scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] \
  scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] \
  scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34]}
# the chains run from the west edge to the far partitions, so the pins keep most of the cycle for the spine
set_input_delay {*}$core -max 100 [get_ports $scan_in_core]
set_input_delay {*}$apb -max 100 [get_ports {scan_in[35]}]
set_input_delay {*}$core -min 0 [get_ports $scan_in_core]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$core -max 250 [get_ports $scan_out_core]
set_output_delay {*}$apb -max 250 [get_ports {scan_out[35]}]
set_output_delay {*}$core -min 0 [get_ports $scan_out_core]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[35]}]
