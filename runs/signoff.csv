name,figure,value
lane_group,cell_area_um2,16013.2
lane_group,core_area_um2,34096.2
lane_group,die_area_um2,34096.2
lane_group,excepted_endpoints,0
lane_group,exceptions,5
lane_group,hold_slack_ns,0.006595
lane_group,period_ns,0.909
lane_group,power_mw,137.329
lane_group,setup_slack_ns,0.031206
lane_group,synth_cells,92679
lane_group,timed_endpoints,142409
lane_group,wire_length_um,613330
lane_group_rev_b,cell_area_um2,16013.2
lane_group_rev_b,core_area_um2,34096.2
lane_group_rev_b,die_area_um2,34096.2
lane_group_rev_b,excepted_endpoints,0
lane_group_rev_b,exceptions,5
lane_group_rev_b,hold_slack_ns,0.006592
lane_group_rev_b,period_ns,0.909
lane_group_rev_b,power_mw,137.332
lane_group_rev_b,setup_slack_ns,0.017326
lane_group_rev_b,synth_cells,92756
lane_group_rev_b,timed_endpoints,142409
lane_group_rev_b,wire_length_um,613803
stack_vpu,bench_cycles,13617
stack_vpu,bench_resident_nnz_per_cycle,15.72
stack_vpu,bench_resident_nnz_per_cycle_rows_of_1,6.74
stack_vpu,bench_resident_nnz_per_cycle_rows_of_1_aligned,12.96
stack_vpu,bench_resident_nnz_per_cycle_rows_of_2,12.96
stack_vpu,bench_resident_nnz_per_cycle_rows_of_2_aligned,16
stack_vpu,bench_resident_nnz_per_cycle_whole_rows,15.3
stack_vpu,bench_stream_nnz_per_cycle,7.51
stack_vpu,bench_stream_nnz_per_cycle_rows_of_1,2.72
stack_vpu,bench_stream_nnz_per_cycle_rows_of_2,5.52
stack_vpu,bench_stream_nnz_per_cycle_whole_rows,7.24
stack_vpu,cell_area_um2,10885.4
stack_vpu,core_area_um2,244560
stack_vpu,die_area_um2,244560
stack_vpu,excepted_endpoints,14692
stack_vpu,exceptions,28
stack_vpu,hold_slack_ns,0.001881
stack_vpu,max_delays_ns,8.827
stack_vpu,period_ns,0.909
stack_vpu,power_mw,611.943
stack_vpu,setup_slack_ns,0.019637
stack_vpu,synth_cells,52948
stack_vpu,timed_endpoints,96809
stack_vpu,wire_length_um,948733
stack_vpu_rev_b,bench_cycles,13617
stack_vpu_rev_b,bench_resident_nnz_per_cycle,15.72
stack_vpu_rev_b,bench_resident_nnz_per_cycle_rows_of_1,6.74
stack_vpu_rev_b,bench_resident_nnz_per_cycle_rows_of_1_aligned,12.96
stack_vpu_rev_b,bench_resident_nnz_per_cycle_rows_of_2,12.96
stack_vpu_rev_b,bench_resident_nnz_per_cycle_rows_of_2_aligned,16
stack_vpu_rev_b,bench_resident_nnz_per_cycle_whole_rows,15.3
stack_vpu_rev_b,bench_stream_nnz_per_cycle,7.51
stack_vpu_rev_b,bench_stream_nnz_per_cycle_rows_of_1,2.72
stack_vpu_rev_b,bench_stream_nnz_per_cycle_rows_of_2,5.52
stack_vpu_rev_b,bench_stream_nnz_per_cycle_whole_rows,7.24
stack_vpu_rev_b,cell_area_um2,10885.4
stack_vpu_rev_b,core_area_um2,244560
stack_vpu_rev_b,die_area_um2,244560
stack_vpu_rev_b,excepted_endpoints,14698
stack_vpu_rev_b,exceptions,28
stack_vpu_rev_b,hold_slack_ns,0.001891
stack_vpu_rev_b,max_delays_ns,8.827
stack_vpu_rev_b,period_ns,0.909
stack_vpu_rev_b,power_mw,611.956
stack_vpu_rev_b,setup_slack_ns,0.019637
stack_vpu_rev_b,synth_cells,52934
stack_vpu_rev_b,timed_endpoints,96815
stack_vpu_rev_b,wire_length_um,949560
