name,figure,value
rbu,bench_capture_per_cycle,8
rbu,bench_cycles,18956
rbu,bench_restore_latency,5
rbu,bench_restore_per_cycle,8
rbu,bench_squash_latency,4
rbu,cell_area_um2,7380.16
rbu,core_area_um2,47579.2
rbu,die_area_um2,49527.8
rbu,excepted_endpoints,412
rbu,exceptions,9
rbu,hold_slack_ns,0.002991
rbu,max_delays_ns,12.709
rbu,period_ns,0.709
rbu,power_mw,338.231
rbu,setup_slack_ns,0.002322
rbu,synth_cells,35876
rbu,timed_endpoints,49445
rbu,wire_length_um,559363
rbu10,bench_capture_per_cycle,10
rbu10,bench_cycles,18956
rbu10,bench_restore_latency,5
rbu10,bench_restore_per_cycle,10
rbu10,bench_squash_latency,4
rbu10,cell_area_um2,8950.98
rbu10,core_area_um2,56162.6
rbu10,die_area_um2,58272.6
rbu10,excepted_endpoints,420
rbu10,exceptions,9
rbu10,hold_slack_ns,0.006479
rbu10,max_delays_ns,12.709
rbu10,period_ns,0.709
rbu10,power_mw,412.032
rbu10,setup_slack_ns,0.006652
rbu10,synth_cells,42642
rbu10,timed_endpoints,58825
rbu10,wire_length_um,905080
rbu10_eco1,bench_capture_per_cycle,10
rbu10_eco1,bench_cycles,18956
rbu10_eco1,bench_restore_latency,5
rbu10_eco1,bench_restore_per_cycle,10
rbu10_eco1,bench_squash_latency,4
rbu10_eco1,cell_area_um2,9044.34
rbu10_eco1,core_area_um2,56162.6
rbu10_eco1,die_area_um2,58272.6
rbu10_eco1,excepted_endpoints,420
rbu10_eco1,exceptions,9
rbu10_eco1,hold_slack_ns,0.007485
rbu10_eco1,max_delays_ns,12.709
rbu10_eco1,period_ns,0.709
rbu10_eco1,power_mw,412.109
rbu10_eco1,setup_slack_ns,0.004507
rbu10_eco1,synth_cells,42337
rbu10_eco1,timed_endpoints,58833
rbu10_eco1,wire_length_um,908504
rbu_a0,bench_capture_per_cycle,8
rbu_a0,bench_cycles,18956
rbu_a0,bench_restore_latency,5
rbu_a0,bench_restore_per_cycle,8
rbu_a0,bench_squash_latency,4
rbu_a0,cell_area_um2,7599.1
rbu_a0,core_area_um2,47579.2
rbu_a0,die_area_um2,49527.8
rbu_a0,excepted_endpoints,412
rbu_a0,exceptions,9
rbu_a0,hold_slack_ns,0.008682
rbu_a0,max_delays_ns,12.709
rbu_a0,period_ns,0.709
rbu_a0,power_mw,249.917
rbu_a0,setup_slack_ns,0.021226
rbu_a0,synth_cells,36124
rbu_a0,timed_endpoints,49833
rbu_a0,wire_length_um,571497
rbu_a1,bench_capture_per_cycle,8
rbu_a1,bench_cycles,18956
rbu_a1,bench_restore_latency,5
rbu_a1,bench_restore_per_cycle,8
rbu_a1,bench_squash_latency,4
rbu_a1,cell_area_um2,7599.1
rbu_a1,core_area_um2,47579.2
rbu_a1,die_area_um2,49527.8
rbu_a1,excepted_endpoints,416
rbu_a1,exceptions,9
rbu_a1,hold_slack_ns,0.008262
rbu_a1,max_delays_ns,12.709
rbu_a1,period_ns,0.709
rbu_a1,power_mw,249.919
rbu_a1,setup_slack_ns,0.021226
rbu_a1,synth_cells,36243
rbu_a1,timed_endpoints,49835
rbu_a1,wire_length_um,572385
rbu_eco1,bench_capture_per_cycle,8
rbu_eco1,bench_cycles,18956
rbu_eco1,bench_restore_latency,5
rbu_eco1,bench_restore_per_cycle,8
rbu_eco1,bench_squash_latency,4
rbu_eco1,cell_area_um2,7383.5
rbu_eco1,core_area_um2,47579.2
rbu_eco1,die_area_um2,49527.8
rbu_eco1,excepted_endpoints,412
rbu_eco1,exceptions,9
rbu_eco1,hold_slack_ns,0.002991
rbu_eco1,max_delays_ns,12.709
rbu_eco1,period_ns,0.709
rbu_eco1,power_mw,338.232
rbu_eco1,setup_slack_ns,0.003279
rbu_eco1,synth_cells,36056
rbu_eco1,timed_endpoints,49453
rbu_eco1,wire_length_um,560708
rbu_fast,bench_capture_per_cycle,8
rbu_fast,bench_cycles,18961
rbu_fast,bench_restore_latency,5
rbu_fast,bench_restore_per_cycle,8
rbu_fast,bench_squash_latency,4
rbu_fast,cell_area_um2,7515.25
rbu_fast,core_area_um2,47579.2
rbu_fast,die_area_um2,49527.8
rbu_fast,excepted_endpoints,412
rbu_fast,exceptions,9
rbu_fast,hold_slack_ns,0.01041
rbu_fast,max_delays_ns,12.625
rbu_fast,period_ns,0.625
rbu_fast,power_mw,261.757
rbu_fast,setup_slack_ns,0.004577
rbu_fast,synth_cells,36661
rbu_fast,timed_endpoints,49533
rbu_fast,wire_length_um,578807
rbu_lp,bench_capture_per_cycle,8
rbu_lp,bench_cycles,18956
rbu_lp,bench_restore_latency,5
rbu_lp,bench_restore_per_cycle,8
rbu_lp,bench_squash_latency,4
rbu_lp,cell_area_um2,7448.48
rbu_lp,core_area_um2,47579.2
rbu_lp,die_area_um2,49527.8
rbu_lp,excepted_endpoints,412
rbu_lp,exceptions,9
rbu_lp,hold_slack_ns,0.010719
rbu_lp,max_delays_ns,12.709
rbu_lp,period_ns,0.709
rbu_lp,power_mw,249.177
rbu_lp,setup_slack_ns,0.012239
rbu_lp,synth_cells,36161
rbu_lp,timed_endpoints,49533
rbu_lp,wire_length_um,572282
