name,figure,value
brayer_poa,bench_cycles,78991
brayer_poa,bench_rows_per_kcycle,68.68
brayer_poa,cell_area_um2,12865.9
brayer_poa,core_area_um2,52666.9
brayer_poa,die_area_um2,55123.3
brayer_poa,excepted_endpoints,12
brayer_poa,exceptions,8
brayer_poa,hold_slack_ns,0.006611
brayer_poa,max_delays_ns,3.75
brayer_poa,period_ns,1.25
brayer_poa,power_mw,41.9639
brayer_poa,setup_slack_ns,0.012306
brayer_poa,synth_cells,76334
brayer_poa,timed_endpoints,86521
brayer_poa,wire_length_um,879825
brayer_poa_900,bench_cycles,78991
brayer_poa_900,bench_rows_per_kcycle,68.68
brayer_poa_900,cell_area_um2,12867.6
brayer_poa_900,core_area_um2,52666.9
brayer_poa_900,die_area_um2,55123.3
brayer_poa_900,excepted_endpoints,12
brayer_poa_900,exceptions,8
brayer_poa_900,hold_slack_ns,0.008145
brayer_poa_900,max_delays_ns,3.333
brayer_poa_900,period_ns,1.111
brayer_poa_900,power_mw,47.0851
brayer_poa_900,setup_slack_ns,0.008648
brayer_poa_900,synth_cells,75399
brayer_poa_900,timed_endpoints,86521
brayer_poa_900,wire_length_um,902906
brayer_poa_b0,bench_cycles,78991
brayer_poa_b0,bench_rows_per_kcycle,68.68
brayer_poa_b0,cell_area_um2,12401.9
brayer_poa_b0,core_area_um2,52666.9
brayer_poa_b0,die_area_um2,55123.3
brayer_poa_b0,excepted_endpoints,12
brayer_poa_b0,exceptions,8
brayer_poa_b0,hold_slack_ns,0.011321
brayer_poa_b0,max_delays_ns,3.75
brayer_poa_b0,period_ns,1.25
brayer_poa_b0,power_mw,39.9252
brayer_poa_b0,setup_slack_ns,0.006345
brayer_poa_b0,synth_cells,74902
brayer_poa_b0,timed_endpoints,87140
brayer_poa_b0,wire_length_um,978300
brayer_poa_compact,bench_cycles,78991
brayer_poa_compact,bench_rows_per_kcycle,68.68
brayer_poa_compact,cell_area_um2,12887.5
brayer_poa_compact,core_area_um2,42165.3
brayer_poa_compact,die_area_um2,44366.2
brayer_poa_compact,excepted_endpoints,12
brayer_poa_compact,exceptions,8
brayer_poa_compact,hold_slack_ns,0.007289
brayer_poa_compact,max_delays_ns,3.75
brayer_poa_compact,period_ns,1.25
brayer_poa_compact,power_mw,42.0358
brayer_poa_compact,setup_slack_ns,0.015865
brayer_poa_compact,synth_cells,76334
brayer_poa_compact,timed_endpoints,86521
brayer_poa_compact,wire_length_um,906182
brayer_poa_l40,bench_cycles,78991
brayer_poa_l40,bench_rows_per_kcycle,68.68
brayer_poa_l40,cell_area_um2,14898.2
brayer_poa_l40,core_area_um2,62988.9
brayer_poa_l40,die_area_um2,65672.7
brayer_poa_l40,excepted_endpoints,12
brayer_poa_l40,exceptions,8
brayer_poa_l40,hold_slack_ns,0.010896
brayer_poa_l40,max_delays_ns,3.75
brayer_poa_l40,period_ns,1.25
brayer_poa_l40,power_mw,49.3018
brayer_poa_l40,setup_slack_ns,0.00731
brayer_poa_l40,synth_cells,90907
brayer_poa_l40,timed_endpoints,103618
brayer_poa_l40,wire_length_um,1.23767e+06
brayer_poa_rev2,bench_cycles,78991
brayer_poa_rev2,bench_rows_per_kcycle,68.68
brayer_poa_rev2,cell_area_um2,12872.8
brayer_poa_rev2,core_area_um2,52666.9
brayer_poa_rev2,die_area_um2,55123.3
brayer_poa_rev2,excepted_endpoints,12
brayer_poa_rev2,exceptions,8
brayer_poa_rev2,hold_slack_ns,0.005865
brayer_poa_rev2,max_delays_ns,3.75
brayer_poa_rev2,period_ns,1.25
brayer_poa_rev2,power_mw,41.9702
brayer_poa_rev2,setup_slack_ns,0.012167
brayer_poa_rev2,synth_cells,76286
brayer_poa_rev2,timed_endpoints,86536
brayer_poa_rev2,wire_length_um,882730
brayer_poa_rev2_spare,bench_cycles,78991
brayer_poa_rev2_spare,bench_rows_per_kcycle,68.68
brayer_poa_rev2_spare,cell_area_um2,13122.1
brayer_poa_rev2_spare,core_area_um2,52666.9
brayer_poa_rev2_spare,die_area_um2,55123.3
brayer_poa_rev2_spare,excepted_endpoints,12
brayer_poa_rev2_spare,exceptions,8
brayer_poa_rev2_spare,hold_slack_ns,0.005868
brayer_poa_rev2_spare,max_delays_ns,3.75
brayer_poa_rev2_spare,period_ns,1.25
brayer_poa_rev2_spare,power_mw,41.9713
brayer_poa_rev2_spare,setup_slack_ns,0.01169
brayer_poa_rev2_spare,synth_cells,76286
brayer_poa_rev2_spare,timed_endpoints,86536
brayer_poa_rev2_spare,wire_length_um,883993
brayer_poa_rev3,bench_cycles,78991
brayer_poa_rev3,bench_rows_per_kcycle,68.68
brayer_poa_rev3,cell_area_um2,13122.1
brayer_poa_rev3,core_area_um2,52666.9
brayer_poa_rev3,die_area_um2,55123.3
brayer_poa_rev3,excepted_endpoints,12
brayer_poa_rev3,exceptions,8
brayer_poa_rev3,hold_slack_ns,0.005933
brayer_poa_rev3,max_delays_ns,3.75
brayer_poa_rev3,period_ns,1.25
brayer_poa_rev3,power_mw,41.976
brayer_poa_rev3,setup_slack_ns,0.011726
brayer_poa_rev3,synth_cells,76750
brayer_poa_rev3,timed_endpoints,86556
brayer_poa_rev3,wire_length_um,884834
brayer_poa_rev4,bench_cycles,78991
brayer_poa_rev4,bench_rows_per_kcycle,68.68
brayer_poa_rev4,cell_area_um2,12308.9
brayer_poa_rev4,core_area_um2,52666.9
brayer_poa_rev4,die_area_um2,55123.3
brayer_poa_rev4,excepted_endpoints,12
brayer_poa_rev4,exceptions,8
brayer_poa_rev4,hold_slack_ns,0.011221
brayer_poa_rev4,max_delays_ns,3.75
brayer_poa_rev4,period_ns,1.25
brayer_poa_rev4,power_mw,39.9404
brayer_poa_rev4,setup_slack_ns,0.016234
brayer_poa_rev4,synth_cells,73952
brayer_poa_rev4,timed_endpoints,87146
brayer_poa_rev4,wire_length_um,979108
