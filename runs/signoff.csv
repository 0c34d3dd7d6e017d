name,figure,value
mke_slice,bench_cycles,8850
mke_slice,bench_egress_words_per_cycle,2.251
mke_slice,bench_entries_per_cycle,0.946
mke_slice,bench_entries_per_cycle_steady,0.998
mke_slice,bench_ingress_beats_per_cycle,1
mke_slice,bench_link_credits,626
mke_slice,bench_link_transfers,797
mke_slice,bench_short_runs_entries_per_cycle,0.201
mke_slice,cell_area_um2,12476.8
mke_slice,core_area_um2,30112.3
mke_slice,die_area_um2,30866.6
mke_slice,excepted_endpoints,0
mke_slice,exceptions,2
mke_slice,hold_slack_ns,0.013118
mke_slice,period_ns,0.714
mke_slice,power_mw,114.262
mke_slice,setup_slack_ns,0.049028
mke_slice,synth_cells,61922
mke_slice,timed_endpoints,73336
mke_slice,wire_length_um,686638
mke_slice_rev_a,bench_cycles,8850
mke_slice_rev_a,bench_egress_words_per_cycle,2.251
mke_slice_rev_a,bench_entries_per_cycle,0.946
mke_slice_rev_a,bench_entries_per_cycle_steady,0.998
mke_slice_rev_a,bench_ingress_beats_per_cycle,1
mke_slice_rev_a,bench_link_credits,626
mke_slice_rev_a,bench_link_transfers,797
mke_slice_rev_a,bench_short_runs_entries_per_cycle,0.201
mke_slice_rev_a,cell_area_um2,12476.8
mke_slice_rev_a,core_area_um2,30112.3
mke_slice_rev_a,die_area_um2,30866.6
mke_slice_rev_a,excepted_endpoints,0
mke_slice_rev_a,exceptions,2
mke_slice_rev_a,hold_slack_ns,0.013118
mke_slice_rev_a,period_ns,0.714
mke_slice_rev_a,power_mw,114.262
mke_slice_rev_a,setup_slack_ns,0.049028
mke_slice_rev_a,synth_cells,61179
mke_slice_rev_a,timed_endpoints,73336
mke_slice_rev_a,wire_length_um,686634
mke_top,bench_cycles,8850
mke_top,bench_egress_words_per_cycle,2.251
mke_top,bench_entries_per_cycle,0.946
mke_top,bench_entries_per_cycle_steady,0.998
mke_top,bench_ingress_beats_per_cycle,1
mke_top,bench_link_credits,626
mke_top,bench_link_transfers,797
mke_top,bench_short_runs_entries_per_cycle,0.201
mke_top,cell_area_um2,11257.8
mke_top,core_area_um2,163731
mke_top,die_area_um2,163731
mke_top,excepted_endpoints,2752
mke_top,exceptions,12
mke_top,hold_slack_ns,0.009561
mke_top,max_delays_ns,14.714
mke_top,period_ns,0.714
mke_top,power_mw,557.115
mke_top,setup_slack_ns,0.005443
mke_top,synth_cells,46455
mke_top,timed_endpoints,72672
mke_top,wire_length_um,1.28133e+06
mke_top_rev_a,bench_cycles,8850
mke_top_rev_a,bench_egress_words_per_cycle,2.251
mke_top_rev_a,bench_entries_per_cycle,0.946
mke_top_rev_a,bench_entries_per_cycle_steady,0.998
mke_top_rev_a,bench_ingress_beats_per_cycle,1
mke_top_rev_a,bench_link_credits,626
mke_top_rev_a,bench_link_transfers,797
mke_top_rev_a,bench_short_runs_entries_per_cycle,0.201
mke_top_rev_a,cell_area_um2,11257.8
mke_top_rev_a,core_area_um2,163731
mke_top_rev_a,die_area_um2,163731
mke_top_rev_a,excepted_endpoints,2752
mke_top_rev_a,exceptions,12
mke_top_rev_a,hold_slack_ns,0.009561
mke_top_rev_a,max_delays_ns,14.714
mke_top_rev_a,period_ns,0.714
mke_top_rev_a,power_mw,557.134
mke_top_rev_a,setup_slack_ns,0.005443
mke_top_rev_a,synth_cells,46455
mke_top_rev_a,timed_endpoints,72672
mke_top_rev_a,wire_length_um,1.28133e+06
mke_top_rev_b,bench_cycles,8884
mke_top_rev_b,bench_egress_words_per_cycle,2.251
mke_top_rev_b,bench_entries_per_cycle,0.946
mke_top_rev_b,bench_entries_per_cycle_steady,0.998
mke_top_rev_b,bench_ingress_beats_per_cycle,1
mke_top_rev_b,bench_link_credits,638
mke_top_rev_b,bench_link_transfers,817
mke_top_rev_b,bench_short_runs_entries_per_cycle,0.201
mke_top_rev_b,cell_area_um2,11257.8
mke_top_rev_b,core_area_um2,163731
mke_top_rev_b,die_area_um2,163731
mke_top_rev_b,excepted_endpoints,3308
mke_top_rev_b,exceptions,13
mke_top_rev_b,hold_slack_ns,0.009561
mke_top_rev_b,max_delays_ns,14.714
mke_top_rev_b,period_ns,0.714
mke_top_rev_b,power_mw,557.13
mke_top_rev_b,setup_slack_ns,0.00655
mke_top_rev_b,synth_cells,46703
mke_top_rev_b,timed_endpoints,72676
mke_top_rev_b,wire_length_um,1.28209e+06
