create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the park buffer macro has a typical view only, so its delays take 10% each way and its setup and hold
# checks are 10% larger; sta scales a hold check by the early factor and a setup check by the late one
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
# The slew that the top's spine may deliver is a limit on every input, which the views carry to the top:
# a BUFx8 every 120 um of M4 arrives at a pin with about 110 ps at the slow corner.
set ::partition_input_slew 100
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_max_transition $::partition_input_slew [all_inputs -no_clocks]
# the views are written without the clock driver, because write_timing_model adds it to every arc
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# scan shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast, descriptors, formats, writeback select, reset
# Each comes from a top register and crosses up to 480 um of spine, about 350 ps at the slow corner.
# The minimum covers the port registers' clock, up to 55 ps after the mean at the fast corner: with
# 25 ps hold repair put two hold buffers behind each pin, and their delay grows with the top's slew
# (186 ps at the slow corner behind 247 ps, r22), so the top delays its nearest pins instead.
set_input_delay {*}$outside -max 450 [get_ports {bc_* ds_* wv_* ws_* rst_n}]
set_input_delay {*}$outside -min 70 [get_ports {bc_* ds_* wv_* ws_* rst_n}]

# writeback
# the top's wire to the die edge (120 ps) and the 380 ps outside budget follow these pins
set_output_delay {*}$outside -max 500 [get_ports wb_*]
set_output_delay {*}$outside -min 0 [get_ports wb_*]

# scan
# the die budget of 5000 ps plus up to 500 ps of the top's spine wiring
set_input_delay {*}$outside -max 5500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
