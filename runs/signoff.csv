name,figure,value
tone_engine,bench_cycles,18771
tone_engine,bench_retune_latency_cycles,26
tone_engine,bench_samples_per_cycle,4
tone_engine,bench_workload_end_ns,153762
tone_engine,bench_workload_start_ns,119626
tone_engine,cell_area_um2,603689
tone_engine,core_area_um2,1.55338e+06
tone_engine,die_area_um2,1.60333e+06
tone_engine,excepted_endpoints,0
tone_engine,exceptions,9
tone_engine,hold_slack_ns,0.036499
tone_engine,period_ns,8.333
tone_engine,power_mw,90.0588
tone_engine,setup_slack_ns,0.016226
tone_engine,synth_cells,33112
tone_engine,timed_endpoints,25884
tone_engine,wire_length_um,1.60896e+06
