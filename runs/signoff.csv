name,figure,value
hiiumaa,bench_acks_per_kcycle,984
hiiumaa,bench_aging_return_edges,4791
hiiumaa,bench_aging_steps_to_return,5
hiiumaa,bench_chunks_per_kcycle,985
hiiumaa,bench_conflict_acks_per_kcycle,500
hiiumaa,bench_conflict_chunks_per_kcycle,500
hiiumaa,bench_first_chunk_edges,7
hiiumaa,bench_idle_end_ns,7050.1
hiiumaa,bench_idle_start_ns,3050.1
hiiumaa,bench_load_end_ns,13801.3
hiiumaa,bench_load_start_ns,7801.3
hiiumaa,bench_single_acks_per_kcycle,987
hiiumaa,bench_single_chunks_per_kcycle,988
hiiumaa,bench_single_completions_per_kcycle,987
hiiumaa,bench_stalled_commands,12
hiiumaa,cell_area_um2,7527.95
hiiumaa,core_area_um2,35154.4
hiiumaa,die_area_um2,36840
hiiumaa,die_aspect_ratio,1.6
hiiumaa,excepted_endpoints,839
hiiumaa,exceptions,28
hiiumaa,hold_slack_ns,0.005782
hiiumaa,max_delays_ns,1.25
hiiumaa,period_ns,10
hiiumaa,power_mw,74.4633
hiiumaa,setup_slack_ns,0.063165
hiiumaa,synth_cells,33369
hiiumaa,timed_endpoints,40618
hiiumaa,wire_length_um,382892
spray_core,bench_acks_per_kcycle,984
spray_core,bench_aging_return_edges,4791
spray_core,bench_aging_steps_to_return,5
spray_core,bench_chunks_per_kcycle,985
spray_core,bench_conflict_acks_per_kcycle,500
spray_core,bench_conflict_chunks_per_kcycle,500
spray_core,bench_first_chunk_edges,7
spray_core,bench_idle_end_ns,7050.1
spray_core,bench_idle_start_ns,3050.1
spray_core,bench_load_end_ns,13801.3
spray_core,bench_load_start_ns,7801.3
spray_core,bench_single_acks_per_kcycle,987
spray_core,bench_single_chunks_per_kcycle,988
spray_core,bench_single_completions_per_kcycle,987
spray_core,bench_stalled_commands,12
spray_core,cell_area_um2,3902.4
spray_core,core_area_um2,9949.98
spray_core,die_area_um2,10410.1
spray_core,excepted_endpoints,204
spray_core,exceptions,11
spray_core,hold_slack_ns,0.005222
spray_core,max_delays_ns,1.25
spray_core,period_ns,1.25
spray_core,power_mw,19.951
spray_core,setup_slack_ns,0.041442
spray_core,synth_cells,22963
spray_core,timed_endpoints,19787
spray_core,wire_length_um,151373
