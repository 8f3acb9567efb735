name,figure,value
rbu,bench_capture_per_cycle,8
rbu,bench_cycles,18956
rbu,bench_restore_latency,5
rbu,bench_restore_per_cycle,8
rbu,bench_squash_latency,4
rbu,cell_area_um2,7351.67
rbu,core_area_um2,47579.2
rbu,die_area_um2,49527.8
rbu,excepted_endpoints,412
rbu,exceptions,9
rbu,hold_slack_ns,0.007406
rbu,max_delays_ns,12.709
rbu,period_ns,0.709
rbu,power_mw,338.51
rbu,setup_slack_ns,0.004942
rbu,synth_cells,36032
rbu,timed_endpoints,49445
rbu,wire_length_um,570941
