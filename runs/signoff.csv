name,figure,value
galley_frc,bench_bist_tck_cycles,1874
galley_frc,bench_decision_interval_cycles,4
galley_frc,bench_decision_latency_cycles,11
galley_frc,cell_area_um2,1.02209e+06
galley_frc,core_area_um2,5.0294e+06
galley_frc,die_area_um2,5.13331e+06
galley_frc,excepted_endpoints,23038
galley_frc,exceptions,22
galley_frc,hold_slack_ns,0.058881
galley_frc,max_delays_ns,98.333
galley_frc,period_ns,8.333
galley_frc,power_mw,69.7616
galley_frc,setup_slack_ns,0.258046
galley_frc,synth_cells,44577
galley_frc,timed_endpoints,97772
galley_frc,wire_length_um,4.0895e+06
