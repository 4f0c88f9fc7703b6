name,figure,value
ruffe_c2c,bench_cycles,99462
ruffe_c2c,bench_mpixel_per_s,29.999
ruffe_c2c,bench_stream_end_ns,746119
ruffe_c2c,bench_stream_start_ns,199959
ruffe_c2c,cell_area_um2,988282
ruffe_c2c,core_area_um2,4.43966e+06
ruffe_c2c,die_area_um2,8.00324e+06
ruffe_c2c,excepted_endpoints,13672
ruffe_c2c,exceptions,23
ruffe_c2c,hold_slack_ns,0.030169
ruffe_c2c,max_delays_ns,8
ruffe_c2c,multicycles,6
ruffe_c2c,period_ns,8.333
ruffe_c2c,power_mw,39.1323
ruffe_c2c,setup_slack_ns,0.135325
ruffe_c2c,synth_cells,47754
ruffe_c2c,timed_endpoints,96945
ruffe_c2c,wire_length_um,3.40972e+06
