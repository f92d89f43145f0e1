name,figure,value
ordos_eq,bench_cycles_per_block,1664
ordos_eq,bench_steady_from_ns,44972.5
ordos_eq,bench_steady_to_ns,508784
ordos_eq,cell_area_um2,1.60751e+06
ordos_eq,core_area_um2,3.07381e+06
ordos_eq,die_area_um2,3.14985e+06
ordos_eq,excepted_endpoints,6298
ordos_eq,exceptions,16
ordos_eq,hold_slack_ns,0.043499
ordos_eq,max_delays_ns,7.147
ordos_eq,period_ns,7.147
ordos_eq,power_mw,113.31
ordos_eq,setup_slack_ns,0.024609
ordos_eq,synth_cells,99210
ordos_eq,timed_endpoints,43254
ordos_eq,wire_length_um,4.78948e+06
ordos_eq_compact,bench_cycles_per_block,1664
ordos_eq_compact,bench_steady_from_ns,44972.5
ordos_eq_compact,bench_steady_to_ns,508784
ordos_eq_compact,cell_area_um2,1.58565e+06
ordos_eq_compact,core_area_um2,2.6932e+06
ordos_eq_compact,die_area_um2,2.7644e+06
ordos_eq_compact,excepted_endpoints,6304
ordos_eq_compact,exceptions,16
ordos_eq_compact,hold_slack_ns,0.060808
ordos_eq_compact,max_delays_ns,7.147
ordos_eq_compact,period_ns,7.147
ordos_eq_compact,power_mw,98.9901
ordos_eq_compact,setup_slack_ns,0.051227
ordos_eq_compact,synth_cells,99252
ordos_eq_compact,timed_endpoints,43272
ordos_eq_compact,wire_length_um,4.79521e+06
ordos_eq_compact_eco1,bench_cycles_per_block,1664
ordos_eq_compact_eco1,bench_steady_from_ns,44972.5
ordos_eq_compact_eco1,bench_steady_to_ns,508784
ordos_eq_compact_eco1,cell_area_um2,1.58565e+06
ordos_eq_compact_eco1,core_area_um2,2.6932e+06
ordos_eq_compact_eco1,die_area_um2,2.7644e+06
ordos_eq_compact_eco1,excepted_endpoints,6308
ordos_eq_compact_eco1,exceptions,16
ordos_eq_compact_eco1,hold_slack_ns,0.059542
ordos_eq_compact_eco1,max_delays_ns,7.147
ordos_eq_compact_eco1,period_ns,7.147
ordos_eq_compact_eco1,power_mw,98.9893
ordos_eq_compact_eco1,setup_slack_ns,0.053501
ordos_eq_compact_eco1,synth_cells,99169
ordos_eq_compact_eco1,timed_endpoints,43272
ordos_eq_compact_eco1,wire_length_um,4.79557e+06
ordos_eq_eco1,bench_cycles_per_block,1664
ordos_eq_eco1,bench_steady_from_ns,44972.5
ordos_eq_eco1,bench_steady_to_ns,508784
ordos_eq_eco1,cell_area_um2,1.60863e+06
ordos_eq_eco1,core_area_um2,3.07381e+06
ordos_eq_eco1,die_area_um2,3.14985e+06
ordos_eq_eco1,excepted_endpoints,6306
ordos_eq_eco1,exceptions,16
ordos_eq_eco1,hold_slack_ns,0.041997
ordos_eq_eco1,max_delays_ns,7.147
ordos_eq_eco1,period_ns,7.147
ordos_eq_eco1,power_mw,113.375
ordos_eq_eco1,setup_slack_ns,0.052378
ordos_eq_eco1,synth_cells,99252
ordos_eq_eco1,timed_endpoints,43273
ordos_eq_eco1,wire_length_um,4.79948e+06
ordos_eq_eco2,bench_cycles_per_block,1664
ordos_eq_eco2,bench_steady_from_ns,44972.5
ordos_eq_eco2,bench_steady_to_ns,508784
ordos_eq_eco2,cell_area_um2,1.57302e+06
ordos_eq_eco2,core_area_um2,3.07381e+06
ordos_eq_eco2,die_area_um2,3.14985e+06
ordos_eq_eco2,excepted_endpoints,6306
ordos_eq_eco2,exceptions,16
ordos_eq_eco2,hold_slack_ns,0.040542
ordos_eq_eco2,max_delays_ns,7.147
ordos_eq_eco2,period_ns,7.147
ordos_eq_eco2,power_mw,101.06
ordos_eq_eco2,setup_slack_ns,0.065151
ordos_eq_eco2,synth_cells,99252
ordos_eq_eco2,timed_endpoints,43273
ordos_eq_eco2,wire_length_um,4.80851e+06
ordos_eq_eco3,bench_cycles_per_block,1664
ordos_eq_eco3,bench_steady_from_ns,44972.5
ordos_eq_eco3,bench_steady_to_ns,508784
ordos_eq_eco3,cell_area_um2,1.57304e+06
ordos_eq_eco3,core_area_um2,3.07381e+06
ordos_eq_eco3,die_area_um2,3.14985e+06
ordos_eq_eco3,excepted_endpoints,6310
ordos_eq_eco3,exceptions,16
ordos_eq_eco3,hold_slack_ns,0.04156
ordos_eq_eco3,max_delays_ns,7.147
ordos_eq_eco3,period_ns,7.147
ordos_eq_eco3,power_mw,101.06
ordos_eq_eco3,setup_slack_ns,0.065273
ordos_eq_eco3,synth_cells,99169
ordos_eq_eco3,timed_endpoints,43273
ordos_eq_eco3,wire_length_um,4.8086e+06
