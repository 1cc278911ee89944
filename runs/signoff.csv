name,figure,value
tbl_part,bench_sector_latency,9
tbl_part,bench_stream_latency,13
tbl_part,bench_wave_cycles,16
tbl_part,cell_area_um2,5442.35
tbl_part,core_area_um2,13243.2
tbl_part,die_area_um2,13747.1
tbl_part,excepted_endpoints,0
tbl_part,exceptions,2
tbl_part,hold_slack_ns,0.007365
tbl_part,period_ns,0.943
tbl_part,power_mw,69.4905
tbl_part,setup_slack_ns,0.010059
tbl_part,synth_cells,29858
tbl_part,timed_endpoints,27348
tbl_part,wire_length_um,243218
tbl_top,bench_phase_latency,15
tbl_top,bench_sector_latency,9
tbl_top,bench_stream_latency,13
tbl_top,bench_wave_cycles,16
tbl_top,cell_area_um2,6055.42
tbl_top,core_area_um2,151095
tbl_top,die_area_um2,152904
tbl_top,excepted_endpoints,732
tbl_top,exceptions,14
tbl_top,hold_slack_ns,0.001305
tbl_top,max_delays_ns,0.943
tbl_top,period_ns,0.943
tbl_top,power_mw,573.579
tbl_top,setup_slack_ns,0.009598
tbl_top,synth_cells,28302
tbl_top,timed_endpoints,36498
tbl_top,wire_length_um,733694
