name,figure,value
gazelle_fpc,bench_cycles,24951
gazelle_fpc,bench_lane_values_per_cycle,0.5
gazelle_fpc,bench_mbist_cycles,5144
gazelle_fpc,bench_serial_slice_values_per_cycle,0.50266
gazelle_fpc,cell_area_um2,18743.3
gazelle_fpc,core_area_um2,67317
gazelle_fpc,die_area_um2,69214.3
gazelle_fpc,excepted_endpoints,228
gazelle_fpc,exceptions,22
gazelle_fpc,hold_slack_ns,0.003246
gazelle_fpc,max_delays_ns,1
gazelle_fpc,period_ns,1
gazelle_fpc,power_mw,121.883
gazelle_fpc,setup_slack_ns,0.003265
gazelle_fpc,synth_cells,128755
gazelle_fpc,timed_endpoints,108930
gazelle_fpc,wire_length_um,1.02974e+06
