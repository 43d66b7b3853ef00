name,figure,value
spe_scatter,bench_cycles,5137
spe_scatter,bench_link_beats_4byte_one_partition_per_kcycle,507
spe_scatter,bench_link_beats_4byte_per_kcycle,625
spe_scatter,bench_link_beats_8byte_one_partition_per_kcycle,1000
spe_scatter,bench_link_beats_contiguous_1x1x1xn_per_kcycle,1000
spe_scatter,bench_link_beats_contiguous_1x1xn_per_kcycle,1000
spe_scatter,bench_link_beats_contiguous_1x2x1xn_per_kcycle,1000
spe_scatter,bench_link_beats_contiguous_2x1xn_per_kcycle,1000
spe_scatter,bench_link_beats_contiguous_2x2x2xn_per_kcycle,1000
spe_scatter,bench_link_beats_contiguous_4byte_1x2xn_per_kcycle,552
spe_scatter,bench_link_beats_layout_change_p0_per_kcycle,182
spe_scatter,bench_link_beats_layout_change_p1_per_kcycle,182
spe_scatter,bench_link_beats_layout_change_p2_per_kcycle,181
spe_scatter,bench_link_beats_layout_change_p3_per_kcycle,181
spe_scatter,bench_link_beats_per_kcycle,1000
spe_scatter,bench_link_beats_stride16_per_kcycle,515
spe_scatter,bench_link_beats_stride64_per_kcycle,95
spe_scatter,bench_link_beats_transpose_per_kcycle,128
spe_scatter,bench_link_beats_two_loop_12_per_kcycle,1000
spe_scatter,bench_link_beats_two_loop_1_per_kcycle,1000
spe_scatter,bench_link_beats_two_loop_2_per_kcycle,1000
spe_scatter,bench_link_beats_two_loop_3_per_kcycle,1000
spe_scatter,bench_link_beats_two_loop_4_per_kcycle,1000
spe_scatter,bench_link_beats_two_loop_5_per_kcycle,1000
spe_scatter,bench_link_beats_two_loop_6_per_kcycle,1000
spe_scatter,bench_link_beats_two_loop_7_per_kcycle,1000
spe_scatter,cell_area_um2,19654.6
spe_scatter,core_area_um2,33256.4
spe_scatter,die_area_um2,34058.9
spe_scatter,excepted_endpoints,0
spe_scatter,exceptions,2
spe_scatter,hold_slack_ns,0.009351
spe_scatter,period_ns,0.711
spe_scatter,power_mw,141.298
spe_scatter,setup_slack_ns,0.015277
spe_scatter,synth_cells,93947
spe_scatter,timed_endpoints,115718
spe_scatter,wire_length_um,887409
spe_top,bench_cycles,5137
spe_top,bench_link_beats_4byte_one_partition_per_kcycle,507
spe_top,bench_link_beats_4byte_per_kcycle,625
spe_top,bench_link_beats_8byte_one_partition_per_kcycle,1000
spe_top,bench_link_beats_contiguous_1x1x1xn_per_kcycle,1000
spe_top,bench_link_beats_contiguous_1x1xn_per_kcycle,1000
spe_top,bench_link_beats_contiguous_1x2x1xn_per_kcycle,1000
spe_top,bench_link_beats_contiguous_2x1xn_per_kcycle,1000
spe_top,bench_link_beats_contiguous_2x2x2xn_per_kcycle,1000
spe_top,bench_link_beats_contiguous_4byte_1x2xn_per_kcycle,552
spe_top,bench_link_beats_layout_change_p0_per_kcycle,182
spe_top,bench_link_beats_layout_change_p1_per_kcycle,182
spe_top,bench_link_beats_layout_change_p2_per_kcycle,181
spe_top,bench_link_beats_layout_change_p3_per_kcycle,181
spe_top,bench_link_beats_per_kcycle,1000
spe_top,bench_link_beats_stride16_per_kcycle,515
spe_top,bench_link_beats_stride64_per_kcycle,95
spe_top,bench_link_beats_transpose_per_kcycle,128
spe_top,bench_link_beats_two_loop_12_per_kcycle,1000
spe_top,bench_link_beats_two_loop_1_per_kcycle,1000
spe_top,bench_link_beats_two_loop_2_per_kcycle,1000
spe_top,bench_link_beats_two_loop_3_per_kcycle,1000
spe_top,bench_link_beats_two_loop_4_per_kcycle,1000
spe_top,bench_link_beats_two_loop_5_per_kcycle,1000
spe_top,bench_link_beats_two_loop_6_per_kcycle,1000
spe_top,bench_link_beats_two_loop_7_per_kcycle,1000
spe_top,cell_area_um2,12547.6
spe_top,core_area_um2,226100
spe_top,die_area_um2,226100
spe_top,excepted_endpoints,4444
spe_top,exceptions,17
spe_top,hold_slack_ns,0.007064
spe_top,max_delays_ns,5.516
spe_top,period_ns,0.711
spe_top,power_mw,730.908
spe_top,setup_slack_ns,0.009051
spe_top,synth_cells,33125
spe_top,timed_endpoints,72317
spe_top,wire_length_um,1.4879e+06
