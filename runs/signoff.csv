name,figure,value
lane_group,bench_cycles,10205
lane_group,bench_resident_nnz_per_cycle,15.27
lane_group,bench_resident_nnz_per_cycle_rows_of_1,3.02
lane_group,bench_resident_nnz_per_cycle_rows_of_1_aligned,12.96
lane_group,bench_resident_nnz_per_cycle_rows_of_2,5.99
lane_group,bench_resident_nnz_per_cycle_rows_of_2_aligned,16
lane_group,bench_stream_nnz_per_cycle,7.55
lane_group,bench_stream_nnz_per_cycle_rows_of_1,2.14
lane_group,bench_stream_nnz_per_cycle_rows_of_2,4.85
lane_group,cell_area_um2,15938.8
lane_group,core_area_um2,34096.2
lane_group,die_area_um2,34096.2
lane_group,excepted_endpoints,0
lane_group,exceptions,6
lane_group,hold_slack_ns,0.006507
lane_group,period_ns,0.909
lane_group,power_mw,119.488
lane_group,setup_slack_ns,0.042431
lane_group,synth_cells,92448
lane_group,timed_endpoints,121833
lane_group,wire_length_um,633604
