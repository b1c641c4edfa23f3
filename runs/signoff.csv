name,figure,value
gemv_partition,bench_weights_per_cycle,511.95
gemv_partition,bench_weights_per_cycle_m16,340.45
gemv_partition,bench_weights_per_cycle_m32,510.5
gemv_partition,bench_weights_per_cycle_m64,511.25
gemv_partition,bench_weights_per_cycle_m8,170.89
gemv_partition,cell_area_um2,5543.02
gemv_partition,core_area_um2,12117.7
gemv_partition,die_area_um2,12666.3
gemv_partition,excepted_endpoints,24
gemv_partition,exceptions,6
gemv_partition,hold_slack_ns,0.005903
gemv_partition,max_delays_ns,0.9434
gemv_partition,period_ns,0.9434
gemv_partition,power_mw,54.7539
gemv_partition,setup_slack_ns,0.007273
gemv_partition,synth_cells,27186
gemv_partition,timed_endpoints,19456
gemv_partition,wire_length_um,259397
