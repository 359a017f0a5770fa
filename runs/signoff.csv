name,figure,value
galley_frc,bench_bist_tck_cycles,1874
galley_frc,bench_decision_interval_cycles,4
galley_frc,bench_decision_latency_cycles,11
galley_frc,cell_area_um2,978542
galley_frc,core_area_um2,4.90375e+06
galley_frc,die_area_um2,5.00448e+06
galley_frc,excepted_endpoints,22056
galley_frc,exceptions,23
galley_frc,hold_slack_ns,-1.10113
galley_frc,max_delays_ns,98.333
galley_frc,period_ns,8.333
galley_frc,power_mw,65.2945
galley_frc,setup_slack_ns,-1.80083
galley_frc,synth_cells,44014
galley_frc,timed_endpoints,87234
galley_frc,wire_length_um,3.95589e+06
