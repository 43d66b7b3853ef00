run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
scatter_first_place,spe_scatter,dpl,-369.9,-892622,22.4,-,-,16512.8,96282,uncommitted
scatter_trees_base,spe_scatter,dpl,-256.0,-567319,22.5,-,-,17028.6,100999,uncommitted
scatter_trees,spe_scatter,dpl,-212.6,-481988,22.5,-,-,17192.7,102061,uncommitted
scatter_lvt_buffers,spe_scatter,dpl,-228.2,-576672,22.1,-,-,17191.0,102192,uncommitted
scatter_lvt_ckinv,spe_scatter,dpl,-123.8,-218262,22.7,-,-,17423.5,103212,uncommitted
scatter_slvt_repair,spe_scatter,dpl,-96.5,-121035,22.7,-,-,17409.1,102952,uncommitted
scatter_effort_high,spe_scatter,dpl,-93.3,-151778,22.7,-,-,17541.8,104229,uncommitted
scatter_synth_medium,spe_scatter,dpl,-123.5,-84733,22.9,-,-,17455.9,100827,uncommitted
scatter_synth_high,spe_scatter,dpl,-55.3,-8629,22.7,-,-,17310.1,98696,uncommitted
scatter_synth_derate,spe_scatter,dpl,-63.8,-22770,22.8,-,-,17347.5,99026,uncommitted
scatter_2325,spe_scatter,dpl,-61.0,-19811,22.7,22,-,17538.7,99789,uncommitted
scatter_effort_top,spe_scatter,dpl,-61.0,-19811,22.7,-,-,17538.7,99789,uncommitted
scatter_0004,spe_scatter,dpl,-55.3,-22661,22.8,62,-,18247.2,101320,uncommitted
top_standin_floorplan,spe_top,floorplan,-,-,-,-,-,-,31136,uncommitted
top_fences_all,spe_top,dpl,-2115.4,-334357,12.4,34649,-,10768.1,68920,uncommitted
top_fences_registers,spe_top,dpl,-369.5,-93600,1.9,0,-,9635.6,61888,uncommitted
top_middle_arbiter,spe_top,dpl,-228.8,-50681,0.9,17917,-,9758.9,62903,uncommitted
top_east90,spe_top,dpl,-352.7,-59941,-1.6,5966,-,10561.2,65768,uncommitted
top_first_place,spe_top,dpl,-244.9,-86234,-10.9,19565,-,10596.1,66902,uncommitted
scatter_pass3,spe_scatter,dpl,17.6,0,22.9,-,-,18187.5,100442,3e9cf07
top_axi_groups,spe_top,dpl,-615.5,-149591,10.8,-,-,11389.5,68917,a9d0124
top_axi_fence,spe_top,dpl,-117.2,-3984,12.9,-,-,11330.2,69049,261c17f
scatter_lanes4,spe_scatter,synth,-2,-,-,-,-,17542.2,77180,261c17f
scatter_lanes6,spe_scatter,synth,-3,-,-,-,-,19024.5,87100,261c17f
top_scan_budget,spe_top,dpl,-156.0,-4172,12.9,-,-,11318.8,68940,2428911
top_south_scan_pins,spe_top,dpl,-76.2,-1234,13.2,-,-,11498.7,68002,902890d
top_placed_closure,spe_top,dpl,19.9,0,0.2,118,-,10102.0,59426,a3c1de8
scatter_first_route,spe_scatter,final,6.4,-,8.1,-,0,19544.3,107169,89219d4
top_first_route,spe_top,final,-114.0,-,6.4,-,0,12825.0,87382,89219d4
scatter_slvt_tree,spe_scatter,final,6.4,-,7.7,-,0,19533.0,106446,2f2082d
top_area_roots,spe_top,final,-12.8,-,1.2,-,0,12696.9,86699,2f2082d
top_net_names,spe_top,final,-18.5,-,2.5,-,0,12503.9,82298,uncommitted
top_wide_trunk,spe_top,final,-18.1,-,5.5,-,0,11797.7,76180,uncommitted
top_wide_lvt,spe_top,final,-18.1,-,5.0,-,0,11984.3,77586,uncommitted
top_min_width,spe_top,final,-33.7,-,6.0,-,0,12094.0,78076,uncommitted
top_budget_reference,spe_top,final,-13.3,-,6.7,-,0,12140.3,77290,uncommitted
top_leaf_balance,spe_top,final,-36.1,-,6.7,-,0,11889.3,76616,uncommitted
top_port_hold_12,spe_top,final,-8.1,-,7.7,-,0,12112.7,76885,uncommitted
top_gate_skew,spe_top,final,7.0,-,5.5,-,0,11839.5,75218,uncommitted
scatter_budgets,spe_scatter,final,5.3,-,7.7,-,0,19534.7,106438,3a0be03
top_signoff_margins,spe_top,final,3.2,-,11.0,-,0,12541.8,80771,3a0be03
scatter_grid_trial1,spe_scatter,final,2.4,-,7.6,-,0,19676.4,107274,uncommitted
scatter_grid_trial2,spe_scatter,final,2.2,-,8.3,-,0,19851.1,109953,uncommitted
scatter_grid_trial3,spe_scatter,final,0.9,-,10.1,-,0,19831.0,109469,uncommitted
scatter_grid_trial4,spe_scatter,final,0.4,-,9.9,-,0,19724.5,107491,uncommitted
scatter_grid,spe_scatter,final,0.4,-,9.9,-,0,19724.5,107491,14bc9a5
top_grid,spe_top,final,3.5,-,16.3,-,0,13289.3,93347,14bc9a5
scatter_macro_feeds,spe_scatter,final,3.2,-,4.5,-,0,19727.3,108540,eb35ae7
scatter_setup_margin,spe_scatter,final,10.6,-,4.5,-,0,19730.1,108559,1eb4249
top_grid_ir,spe_top,final,-19.2,-,6.3,-,0,13507.6,93524,uncommitted
top_grid_banks,spe_top,final,-8.8,-,12.1,-,0,12525.4,83433,35d0531
top_htree,spe_top,final,12.0,-,11.7,-,0,11945.4,77121,309d0c7
top_closure,spe_top,final,8.4,-,8.0,-,0,12344.0,83116,6f5cf58
scatter_bar_vias,spe_scatter,final,10.6,-,9.8,-,0,19701.3,107518,797f48b
top_gate_move,spe_top,cts,-60.1,-,-15.8,-,-,-,-,uncommitted
top_split45,spe_top,grt,-73.4,-,-4.9,-,10,-,-,uncommitted
top_regroup,spe_top,final,-28.4,-,0.8,-,0,12352.4,82825,uncommitted
top_split,spe_top,final,-4.1,-,12.0,-,0,12377.5,82493,uncommitted
top_leaves,spe_top,final,0.6,-,12.0,-,0,12544.7,83794,uncommitted
top_gate_leaves,spe_top,final,11.5,-,7.7,-,0,12532.8,82852,9fd57f9
release_1_0,spe_scatter,final,10.6,-,9.8,-,0,19701.3,107518,56e65d5
release_1_0,spe_top,final,11.5,-,7.7,-,0,12532.8,82852,56e65d5
top_hold_trim,spe_top,final,11.6,-,7.8,-,0,12241.8,79119,fb2e128
release_1_1,spe_scatter,final,10.6,-,9.8,-,0,19701.3,107518,fb2e128
release_1_1,spe_top,final,11.6,-,7.8,-,0,12241.8,79119,fb2e128
strided_rates,spe_top,sim,-,-,-,-,-,-,-,151eae4
clock_entry,spe_top,final,-5.7,-,-,-,-,12243.5,79123,d1f5002
scatter_repairs_wide,spe_scatter,final,11.9,-,7.0,-,0,19835.1,108897,d6f70d9
scatter_repairs,spe_scatter,final,11.4,-,8.0,-,0,19654.6,107859,edfc45d
top_repairs,spe_top,final,15.5,-,12.0,-,0,12556.7,81576,edfc45d
top_port_skew,spe_top,final,11.0,-,12.0,-,0,12547.6,81984,060af1a
