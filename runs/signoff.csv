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
