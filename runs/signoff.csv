name,figure,value
rancagua_bit,bench_read_rate_pct,100
rancagua_bit,bench_reads_outstanding_max,64
rancagua_bit,bench_window_end_ns,9603.7
rancagua_bit,bench_window_start_ns,1411.7
rancagua_bit,bench_write_rate_pct,100
rancagua_bit,cell_area_um2,7290.07
rancagua_bit,core_area_um2,19709.5
rancagua_bit,die_area_um2,20477.6
rancagua_bit,excepted_endpoints,698
rancagua_bit,exceptions,17
rancagua_bit,hold_slack_ns,0.00521
rancagua_bit,max_delays_ns,1.176
rancagua_bit,period_ns,1.176
rancagua_bit,power_mw,124.487
rancagua_bit,setup_slack_ns,0.018521
rancagua_bit,synth_cells,42435
rancagua_bit,timed_endpoints,40920
rancagua_bit,wire_length_um,399693
rancagua_bit-eco,bench_read_rate_pct,100
rancagua_bit-eco,bench_reads_outstanding_max,64
rancagua_bit-eco,bench_window_end_ns,9603.7
rancagua_bit-eco,bench_window_start_ns,1411.7
rancagua_bit-eco,bench_write_rate_pct,100
rancagua_bit-eco,cell_area_um2,7421.32
rancagua_bit-eco,core_area_um2,19709.5
rancagua_bit-eco,die_area_um2,20477.6
rancagua_bit-eco,excepted_endpoints,706
rancagua_bit-eco,exceptions,17
rancagua_bit-eco,hold_slack_ns,0.005273
rancagua_bit-eco,max_delays_ns,1.176
rancagua_bit-eco,period_ns,1.176
rancagua_bit-eco,power_mw,124.888
rancagua_bit-eco,setup_slack_ns,0.036252
rancagua_bit-eco,synth_cells,42994
rancagua_bit-eco,timed_endpoints,41482
rancagua_bit-eco,wire_length_um,430183
rancagua_bit_1g,bench_read_rate_pct,100
rancagua_bit_1g,bench_reads_outstanding_max,64
rancagua_bit_1g,bench_window_end_ns,9585.7
rancagua_bit_1g,bench_window_start_ns,1393.7
rancagua_bit_1g,bench_write_rate_pct,100
rancagua_bit_1g,cell_area_um2,7407.97
rancagua_bit_1g,core_area_um2,19709.5
rancagua_bit_1g,die_area_um2,20477.6
rancagua_bit_1g,excepted_endpoints,706
rancagua_bit_1g,exceptions,17
rancagua_bit_1g,hold_slack_ns,0.005937
rancagua_bit_1g,max_delays_ns,1
rancagua_bit_1g,period_ns,1
rancagua_bit_1g,power_mw,134.861
rancagua_bit_1g,setup_slack_ns,0.028297
rancagua_bit_1g,synth_cells,42994
rancagua_bit_1g,timed_endpoints,41482
rancagua_bit_1g,wire_length_um,400321
