name,figure,value
sedge_rad,bench_occasion_cycles,9934
sedge_rad,bench_payload_cycles,2510
sedge_rad,cell_area_um2,12878.5
sedge_rad,core_area_um2,41990.4
sedge_rad,die_area_um2,43828.6
sedge_rad,excepted_endpoints,695
sedge_rad,exceptions,12
sedge_rad,hold_slack_ns,0.011071
sedge_rad,max_delays_ns,2.4
sedge_rad,period_ns,1
sedge_rad,power_mw,53.8289
sedge_rad,setup_slack_ns,0.039745
sedge_rad,synth_cells,73159
sedge_rad,timed_endpoints,62815
sedge_rad,wire_length_um,543001
sedge_rad_1g1,bench_occasion_cycles,9934
sedge_rad_1g1,bench_payload_cycles,2510
sedge_rad_1g1,cell_area_um2,13024.6
sedge_rad_1g1,core_area_um2,41990.4
sedge_rad_1g1,die_area_um2,43828.6
sedge_rad_1g1,excepted_endpoints,695
sedge_rad_1g1,exceptions,12
sedge_rad_1g1,hold_slack_ns,0.01092
sedge_rad_1g1,max_delays_ns,2.25
sedge_rad_1g1,period_ns,0.9
sedge_rad_1g1,power_mw,59.2108
sedge_rad_1g1,setup_slack_ns,0.019677
sedge_rad_1g1,std_cell_power_mw,13.0996
sedge_rad_1g1,synth_cells,73960
sedge_rad_1g1,timed_endpoints,62815
sedge_rad_1g1,wire_length_um,544644
sedge_rad_1g1_eco1,bench_occasion_cycles,9934
sedge_rad_1g1_eco1,bench_payload_cycles,2510
sedge_rad_1g1_eco1,cell_area_um2,13076
sedge_rad_1g1_eco1,core_area_um2,41990.4
sedge_rad_1g1_eco1,die_area_um2,43828.6
sedge_rad_1g1_eco1,excepted_endpoints,699
sedge_rad_1g1_eco1,exceptions,12
sedge_rad_1g1_eco1,hold_slack_ns,0.01134
sedge_rad_1g1_eco1,max_delays_ns,2.25
sedge_rad_1g1_eco1,period_ns,0.9
sedge_rad_1g1_eco1,power_mw,59.212
sedge_rad_1g1_eco1,setup_slack_ns,0.01889
sedge_rad_1g1_eco1,std_cell_power_mw,13.1008
sedge_rad_1g1_eco1,synth_cells,76152
sedge_rad_1g1_eco1,timed_endpoints,62827
sedge_rad_1g1_eco1,wire_length_um,545899
sedge_rad_1g1_eco2,bench_occasion_cycles,9934
sedge_rad_1g1_eco2,bench_payload_cycles,2510
sedge_rad_1g1_eco2,cell_area_um2,13076
sedge_rad_1g1_eco2,core_area_um2,41990.4
sedge_rad_1g1_eco2,die_area_um2,43828.6
sedge_rad_1g1_eco2,excepted_endpoints,699
sedge_rad_1g1_eco2,exceptions,12
sedge_rad_1g1_eco2,hold_slack_ns,0.011071
sedge_rad_1g1_eco2,max_delays_ns,2.25
sedge_rad_1g1_eco2,period_ns,0.9
sedge_rad_1g1_eco2,power_mw,59.2155
sedge_rad_1g1_eco2,setup_slack_ns,0.018891
sedge_rad_1g1_eco2,std_cell_power_mw,13.1043
sedge_rad_1g1_eco2,synth_cells,74005
sedge_rad_1g1_eco2,timed_endpoints,62835
sedge_rad_1g1_eco2,wire_length_um,546628
sedge_rad_1g1_eco3,bench_occasion_cycles,9934
sedge_rad_1g1_eco3,bench_payload_cycles,2510
sedge_rad_1g1_eco3,cell_area_um2,13076
sedge_rad_1g1_eco3,core_area_um2,41990.4
sedge_rad_1g1_eco3,die_area_um2,43828.6
sedge_rad_1g1_eco3,excepted_endpoints,702
sedge_rad_1g1_eco3,exceptions,13
sedge_rad_1g1_eco3,hold_slack_ns,0.011313
sedge_rad_1g1_eco3,max_delays_ns,2.25
sedge_rad_1g1_eco3,period_ns,0.9
sedge_rad_1g1_eco3,power_mw,59.2168
sedge_rad_1g1_eco3,setup_slack_ns,0.002431
sedge_rad_1g1_eco3,std_cell_power_mw,13.1057
sedge_rad_1g1_eco3,synth_cells,74421
sedge_rad_1g1_eco3,timed_endpoints,62835
sedge_rad_1g1_eco3,wire_length_um,546998
sedge_rad_1g1_eco4,bench_occasion_cycles,9934
sedge_rad_1g1_eco4,bench_payload_cycles,2510
sedge_rad_1g1_eco4,cell_area_um2,13076
sedge_rad_1g1_eco4,core_area_um2,41990.4
sedge_rad_1g1_eco4,die_area_um2,43828.6
sedge_rad_1g1_eco4,excepted_endpoints,699
sedge_rad_1g1_eco4,exceptions,12
sedge_rad_1g1_eco4,hold_slack_ns,0.01115
sedge_rad_1g1_eco4,max_delays_ns,2.25
sedge_rad_1g1_eco4,period_ns,0.9
sedge_rad_1g1_eco4,power_mw,59.2221
sedge_rad_1g1_eco4,setup_slack_ns,0.009591
sedge_rad_1g1_eco4,std_cell_power_mw,13.1101
sedge_rad_1g1_eco4,synth_cells,73481
sedge_rad_1g1_eco4,timed_endpoints,62839
sedge_rad_1g1_eco4,wire_length_um,547329
sedge_rad_eco1,bench_occasion_cycles,9934
sedge_rad_eco1,bench_payload_cycles,2510
sedge_rad_eco1,cell_area_um2,12929.8
sedge_rad_eco1,core_area_um2,41990.4
sedge_rad_eco1,die_area_um2,43828.6
sedge_rad_eco1,excepted_endpoints,699
sedge_rad_eco1,exceptions,12
sedge_rad_eco1,hold_slack_ns,0.011078
sedge_rad_eco1,max_delays_ns,2.4
sedge_rad_eco1,period_ns,1
sedge_rad_eco1,power_mw,53.83
sedge_rad_eco1,setup_slack_ns,0.038005
sedge_rad_eco1,synth_cells,72853
sedge_rad_eco1,timed_endpoints,62827
sedge_rad_eco1,wire_length_um,543989
sedge_rad_eco2,bench_occasion_cycles,9934
sedge_rad_eco2,bench_payload_cycles,2510
sedge_rad_eco2,cell_area_um2,12929.8
sedge_rad_eco2,core_area_um2,41990.4
sedge_rad_eco2,die_area_um2,43828.6
sedge_rad_eco2,excepted_endpoints,699
sedge_rad_eco2,exceptions,12
sedge_rad_eco2,hold_slack_ns,0.011078
sedge_rad_eco2,max_delays_ns,2.4
sedge_rad_eco2,period_ns,1
sedge_rad_eco2,power_mw,53.833
sedge_rad_eco2,setup_slack_ns,0.036969
sedge_rad_eco2,synth_cells,72962
sedge_rad_eco2,timed_endpoints,62835
sedge_rad_eco2,wire_length_um,544699
sedge_rad_eco3,bench_occasion_cycles,9934
sedge_rad_eco3,bench_payload_cycles,2510
sedge_rad_eco3,cell_area_um2,12929.8
sedge_rad_eco3,core_area_um2,41990.4
sedge_rad_eco3,die_area_um2,43828.6
sedge_rad_eco3,excepted_endpoints,702
sedge_rad_eco3,exceptions,13
sedge_rad_eco3,hold_slack_ns,0.011079
sedge_rad_eco3,max_delays_ns,2.4
sedge_rad_eco3,period_ns,1
sedge_rad_eco3,power_mw,53.8336
sedge_rad_eco3,setup_slack_ns,0.036971
sedge_rad_eco3,synth_cells,73807
sedge_rad_eco3,timed_endpoints,62835
sedge_rad_eco3,wire_length_um,545126
sedge_rad_eco4,bench_occasion_cycles,9934
sedge_rad_eco4,bench_payload_cycles,2510
sedge_rad_eco4,cell_area_um2,12929.8
sedge_rad_eco4,core_area_um2,41990.4
sedge_rad_eco4,die_area_um2,43828.6
sedge_rad_eco4,excepted_endpoints,699
sedge_rad_eco4,exceptions,12
sedge_rad_eco4,hold_slack_ns,0.01111
sedge_rad_eco4,max_delays_ns,2.4
sedge_rad_eco4,period_ns,1
sedge_rad_eco4,power_mw,53.84
sedge_rad_eco4,setup_slack_ns,0.036967
sedge_rad_eco4,synth_cells,73266
sedge_rad_eco4,timed_endpoints,62839
sedge_rad_eco4,wire_length_um,545177
