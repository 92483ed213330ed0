name,figure,value
dqc_lane,bench_multipliers,2
dqc_lane,bench_row_cycles,440
dqc_lane,bench_workload_from_ns,729.3
dqc_lane,bench_workload_to_ns,6299
dqc_lane,cell_area_um2,3520.08
dqc_lane,core_area_um2,14851
dqc_lane,die_area_um2,15395.2
dqc_lane,excepted_endpoints,0
dqc_lane,exceptions,2
dqc_lane,hold_slack_ns,0.011114
dqc_lane,period_ns,0.937
dqc_lane,power_mw,39.3962
dqc_lane,setup_slack_ns,0.030875
dqc_lane,synth_cells,19960
dqc_lane,timed_endpoints,17000
dqc_lane,wire_length_um,146596
dqc_lane_g1200,bench_multipliers,2
dqc_lane_g1200,bench_row_cycles,440
dqc_lane_g1200,bench_workload_from_ns,779.3
dqc_lane_g1200,bench_workload_to_ns,5731.5
dqc_lane_g1200,cell_area_um2,3574.68
dqc_lane_g1200,core_area_um2,14851
dqc_lane_g1200,die_area_um2,15395.2
dqc_lane_g1200,excepted_endpoints,0
dqc_lane_g1200,exceptions,2
dqc_lane_g1200,hold_slack_ns,0.008435
dqc_lane_g1200,period_ns,0.833
dqc_lane_g1200,power_mw,44.7672
dqc_lane_g1200,setup_slack_ns,0.027653
dqc_lane_g1200,synth_cells,19960
dqc_lane_g1200,timed_endpoints,17000
dqc_lane_g1200,wire_length_um,146991
dqc_lane_g1200_r13,bench_multipliers,2
dqc_lane_g1200_r13,bench_row_cycles,440
dqc_lane_g1200_r13,bench_workload_from_ns,779.3
dqc_lane_g1200_r13,bench_workload_to_ns,5731.5
dqc_lane_g1200_r13,cell_area_um2,3594.66
dqc_lane_g1200_r13,core_area_um2,14851
dqc_lane_g1200_r13,die_area_um2,15395.2
dqc_lane_g1200_r13,excepted_endpoints,0
dqc_lane_g1200_r13,exceptions,2
dqc_lane_g1200_r13,hold_slack_ns,0.008419
dqc_lane_g1200_r13,period_ns,0.833
dqc_lane_g1200_r13,power_mw,44.7676
dqc_lane_g1200_r13,setup_slack_ns,0.027653
dqc_lane_g1200_r13,synth_cells,19960
dqc_lane_g1200_r13,timed_endpoints,17000
dqc_lane_g1200_r13,wire_length_um,147083
dqc_lane_g1200_r142,bench_multipliers,2
dqc_lane_g1200_r142,bench_row_cycles,440
dqc_lane_g1200_r142,bench_workload_from_ns,779.3
dqc_lane_g1200_r142,bench_workload_to_ns,5731.5
dqc_lane_g1200_r142,cell_area_um2,3594.66
dqc_lane_g1200_r142,core_area_um2,14851
dqc_lane_g1200_r142,die_area_um2,15395.2
dqc_lane_g1200_r142,excepted_endpoints,0
dqc_lane_g1200_r142,exceptions,2
dqc_lane_g1200_r142,hold_slack_ns,0.008419
dqc_lane_g1200_r142,period_ns,0.833
dqc_lane_g1200_r142,power_mw,44.7678
dqc_lane_g1200_r142,setup_slack_ns,0.027652
dqc_lane_g1200_r142,synth_cells,19476
dqc_lane_g1200_r142,timed_endpoints,17000
dqc_lane_g1200_r142,wire_length_um,147155
dqc_lane_r13,bench_multipliers,2
dqc_lane_r13,bench_row_cycles,440
dqc_lane_r13,bench_workload_from_ns,729.3
dqc_lane_r13,bench_workload_to_ns,6299
dqc_lane_r13,cell_area_um2,3593.98
dqc_lane_r13,core_area_um2,14851
dqc_lane_r13,die_area_um2,15395.2
dqc_lane_r13,excepted_endpoints,0
dqc_lane_r13,exceptions,2
dqc_lane_r13,hold_slack_ns,0.011339
dqc_lane_r13,period_ns,0.937
dqc_lane_r13,power_mw,39.397
dqc_lane_r13,setup_slack_ns,0.03085
dqc_lane_r13,synth_cells,19960
dqc_lane_r13,timed_endpoints,17000
dqc_lane_r13,wire_length_um,146965
dqc_lane_r142,bench_multipliers,2
dqc_lane_r142,bench_row_cycles,440
dqc_lane_r142,bench_workload_from_ns,789.3
dqc_lane_r142,bench_workload_to_ns,6358.9
dqc_lane_r142,cell_area_um2,3593.98
dqc_lane_r142,core_area_um2,14851
dqc_lane_r142,die_area_um2,15395.2
dqc_lane_r142,excepted_endpoints,0
dqc_lane_r142,exceptions,2
dqc_lane_r142,hold_slack_ns,0.011339
dqc_lane_r142,period_ns,0.937
dqc_lane_r142,power_mw,39.3949
dqc_lane_r142,setup_slack_ns,0.03085
dqc_lane_r142,synth_cells,18044
dqc_lane_r142,timed_endpoints,17000
dqc_lane_r142,wire_length_um,147022
dqc_lane_vspine,bench_multipliers,2
dqc_lane_vspine,bench_row_cycles,440
dqc_lane_vspine,bench_workload_from_ns,809.3
dqc_lane_vspine,bench_workload_to_ns,6379.6
dqc_lane_vspine,cell_area_um2,3585.64
dqc_lane_vspine,core_area_um2,14842.7
dqc_lane_vspine,die_area_um2,15386.9
dqc_lane_vspine,excepted_endpoints,0
dqc_lane_vspine,exceptions,2
dqc_lane_vspine,hold_slack_ns,0.007469
dqc_lane_vspine,period_ns,0.937
dqc_lane_vspine,power_mw,39.379
dqc_lane_vspine,setup_slack_ns,0.029877
dqc_lane_vspine,synth_cells,20514
dqc_lane_vspine,timed_endpoints,17000
dqc_lane_vspine,wire_length_um,149891
dqc_top,bench_multipliers,2
dqc_top,bench_row_cycles,440
dqc_top,bench_workload_from_ns,729.3
dqc_top,bench_workload_to_ns,6299
dqc_top,cell_area_um2,3541.15
dqc_top,core_area_um2,155104
dqc_top,die_area_um2,161541
dqc_top,excepted_endpoints,442
dqc_top,exceptions,14
dqc_top,hold_slack_ns,0.008456
dqc_top,max_delays_ns,0.937
dqc_top,period_ns,0.937
dqc_top,power_mw,325.683
dqc_top,row_cycles_scaled,880
dqc_top,setup_slack_ns,0.04538
dqc_top,synth_cells,15952
dqc_top,timed_endpoints,23654
dqc_top,wire_length_um,314230
dqc_top_eco,bench_multipliers,2
dqc_top_eco,bench_row_cycles,440
dqc_top_eco,bench_workload_from_ns,789.3
dqc_top_eco,bench_workload_to_ns,6358.9
dqc_top_eco,cell_area_um2,3592.99
dqc_top_eco,core_area_um2,155104
dqc_top_eco,die_area_um2,161541
dqc_top_eco,excepted_endpoints,446
dqc_top_eco,exceptions,14
dqc_top_eco,hold_slack_ns,0.008182
dqc_top_eco,max_delays_ns,0.937
dqc_top_eco,period_ns,0.937
dqc_top_eco,power_mw,325.695
dqc_top_eco,row_cycles_scaled,880
dqc_top_eco,setup_slack_ns,0.045024
dqc_top_eco,synth_cells,15903
dqc_top_eco,timed_endpoints,23814
dqc_top_eco,wire_length_um,325818
dqc_top_g1200,bench_multipliers,2
dqc_top_g1200,bench_row_cycles,440
dqc_top_g1200,bench_workload_from_ns,779.3
dqc_top_g1200,bench_workload_to_ns,5731.5
dqc_top_g1200,cell_area_um2,3602.78
dqc_top_g1200,core_area_um2,155104
dqc_top_g1200,die_area_um2,161541
dqc_top_g1200,excepted_endpoints,446
dqc_top_g1200,exceptions,16
dqc_top_g1200,hold_slack_ns,0.00054
dqc_top_g1200,max_delays_ns,1.533
dqc_top_g1200,period_ns,0.833
dqc_top_g1200,power_mw,370.493
dqc_top_g1200,row_cycles_scaled,880
dqc_top_g1200,setup_slack_ns,0.016418
dqc_top_g1200,synth_cells,16127
dqc_top_g1200,timed_endpoints,23814
dqc_top_g1200,wire_length_um,317564
dqc_top_g1200_r13,bench_multipliers,2
dqc_top_g1200_r13,bench_row_cycles,440
dqc_top_g1200_r13,bench_workload_from_ns,779.3
dqc_top_g1200_r13,bench_workload_to_ns,5731.5
dqc_top_g1200_r13,cell_area_um2,3656.63
dqc_top_g1200_r13,core_area_um2,155104
dqc_top_g1200_r13,die_area_um2,161541
dqc_top_g1200_r13,excepted_endpoints,446
dqc_top_g1200_r13,exceptions,16
dqc_top_g1200_r13,hold_slack_ns,0.007493
dqc_top_g1200_r13,max_delays_ns,1.533
dqc_top_g1200_r13,period_ns,0.833
dqc_top_g1200_r13,power_mw,370.497
dqc_top_g1200_r13,row_cycles_scaled,880
dqc_top_g1200_r13,setup_slack_ns,0.016315
dqc_top_g1200_r13,synth_cells,16046
dqc_top_g1200_r13,timed_endpoints,23814
dqc_top_g1200_r13,wire_length_um,318483
dqc_top_g1200_r14,bench_multipliers,2
dqc_top_g1200_r14,bench_row_cycles,440
dqc_top_g1200_r14,bench_workload_from_ns,779.3
dqc_top_g1200_r14,bench_workload_to_ns,5731.5
dqc_top_g1200_r14,cell_area_um2,3656.63
dqc_top_g1200_r14,core_area_um2,155104
dqc_top_g1200_r14,die_area_um2,161541
dqc_top_g1200_r14,excepted_endpoints,446
dqc_top_g1200_r14,exceptions,16
dqc_top_g1200_r14,hold_slack_ns,0.007493
dqc_top_g1200_r14,max_delays_ns,1.533
dqc_top_g1200_r14,period_ns,0.833
dqc_top_g1200_r14,power_mw,370.497
dqc_top_g1200_r14,row_cycles_scaled,880
dqc_top_g1200_r14,setup_slack_ns,0.016304
dqc_top_g1200_r14,synth_cells,15883
dqc_top_g1200_r14,timed_endpoints,23818
dqc_top_g1200_r14,wire_length_um,318832
dqc_top_g1200_r141,bench_multipliers,2
dqc_top_g1200_r141,bench_row_cycles,440
dqc_top_g1200_r141,bench_workload_from_ns,779.3
dqc_top_g1200_r141,bench_workload_to_ns,5731.5
dqc_top_g1200_r141,cell_area_um2,3656.63
dqc_top_g1200_r141,core_area_um2,155104
dqc_top_g1200_r141,die_area_um2,161541
dqc_top_g1200_r141,excepted_endpoints,446
dqc_top_g1200_r141,exceptions,16
dqc_top_g1200_r141,hold_slack_ns,0.007493
dqc_top_g1200_r141,max_delays_ns,1.533
dqc_top_g1200_r141,period_ns,0.833
dqc_top_g1200_r141,power_mw,370.497
dqc_top_g1200_r141,row_cycles_scaled,880
dqc_top_g1200_r141,setup_slack_ns,0.016304
dqc_top_g1200_r141,synth_cells,15883
dqc_top_g1200_r141,timed_endpoints,23818
dqc_top_g1200_r141,wire_length_um,318855
dqc_top_g1200_r142,bench_multipliers,2
dqc_top_g1200_r142,bench_row_cycles,440
dqc_top_g1200_r142,bench_workload_from_ns,779.3
dqc_top_g1200_r142,bench_workload_to_ns,5731.5
dqc_top_g1200_r142,cell_area_um2,3656.63
dqc_top_g1200_r142,core_area_um2,155104
dqc_top_g1200_r142,die_area_um2,161541
dqc_top_g1200_r142,excepted_endpoints,446
dqc_top_g1200_r142,exceptions,16
dqc_top_g1200_r142,hold_slack_ns,0.007493
dqc_top_g1200_r142,max_delays_ns,1.533
dqc_top_g1200_r142,period_ns,0.833
dqc_top_g1200_r142,power_mw,370.499
dqc_top_g1200_r142,row_cycles_scaled,880
dqc_top_g1200_r142,setup_slack_ns,0.016304
dqc_top_g1200_r142,synth_cells,15883
dqc_top_g1200_r142,timed_endpoints,23818
dqc_top_g1200_r142,wire_length_um,318855
dqc_top_r13,bench_multipliers,2
dqc_top_r13,bench_row_cycles,440
dqc_top_r13,bench_workload_from_ns,789.3
dqc_top_r13,bench_workload_to_ns,6358.9
dqc_top_r13,cell_area_um2,3646.04
dqc_top_r13,core_area_um2,155104
dqc_top_r13,die_area_um2,161541
dqc_top_r13,excepted_endpoints,446
dqc_top_r13,exceptions,14
dqc_top_r13,hold_slack_ns,0.008043
dqc_top_r13,max_delays_ns,0.937
dqc_top_r13,period_ns,0.937
dqc_top_r13,power_mw,325.702
dqc_top_r13,row_cycles_scaled,880
dqc_top_r13,setup_slack_ns,0.044515
dqc_top_r13,synth_cells,16031
dqc_top_r13,timed_endpoints,23814
dqc_top_r13,wire_length_um,327018
dqc_top_r14,bench_multipliers,2
dqc_top_r14,bench_row_cycles,440
dqc_top_r14,bench_workload_from_ns,789.3
dqc_top_r14,bench_workload_to_ns,6358.9
dqc_top_r14,cell_area_um2,3646.04
dqc_top_r14,core_area_um2,155104
dqc_top_r14,die_area_um2,161541
dqc_top_r14,excepted_endpoints,446
dqc_top_r14,exceptions,14
dqc_top_r14,hold_slack_ns,0.008259
dqc_top_r14,max_delays_ns,0.937
dqc_top_r14,period_ns,0.937
dqc_top_r14,power_mw,325.702
dqc_top_r14,row_cycles_scaled,880
dqc_top_r14,setup_slack_ns,0.043877
dqc_top_r14,synth_cells,15923
dqc_top_r14,timed_endpoints,23818
dqc_top_r14,wire_length_um,327374
dqc_top_r141,bench_multipliers,2
dqc_top_r141,bench_row_cycles,440
dqc_top_r141,bench_workload_from_ns,789.3
dqc_top_r141,bench_workload_to_ns,6358.9
dqc_top_r141,cell_area_um2,3646.04
dqc_top_r141,core_area_um2,155104
dqc_top_r141,die_area_um2,161541
dqc_top_r141,excepted_endpoints,446
dqc_top_r141,exceptions,14
dqc_top_r141,hold_slack_ns,0.007925
dqc_top_r141,max_delays_ns,0.937
dqc_top_r141,period_ns,0.937
dqc_top_r141,power_mw,325.703
dqc_top_r141,row_cycles_scaled,880
dqc_top_r141,setup_slack_ns,0.044474
dqc_top_r141,synth_cells,15923
dqc_top_r141,timed_endpoints,23818
dqc_top_r141,wire_length_um,327431
dqc_top_r142,bench_multipliers,2
dqc_top_r142,bench_row_cycles,440
dqc_top_r142,bench_workload_from_ns,789.3
dqc_top_r142,bench_workload_to_ns,6358.9
dqc_top_r142,cell_area_um2,3646.04
dqc_top_r142,core_area_um2,155104
dqc_top_r142,die_area_um2,161541
dqc_top_r142,excepted_endpoints,446
dqc_top_r142,exceptions,14
dqc_top_r142,hold_slack_ns,0.007925
dqc_top_r142,max_delays_ns,0.937
dqc_top_r142,period_ns,0.937
dqc_top_r142,power_mw,325.686
dqc_top_r142,row_cycles_scaled,880
dqc_top_r142,setup_slack_ns,0.044474
dqc_top_r142,synth_cells,15923
dqc_top_r142,timed_endpoints,23818
dqc_top_r142,wire_length_um,327431
dqc_top_vspine,bench_multipliers,2
dqc_top_vspine,bench_row_cycles,440
dqc_top_vspine,bench_workload_from_ns,809.3
dqc_top_vspine,bench_workload_to_ns,6379.6
dqc_top_vspine,cell_area_um2,3673.33
dqc_top_vspine,core_area_um2,155138
dqc_top_vspine,die_area_um2,161517
dqc_top_vspine,excepted_endpoints,446
dqc_top_vspine,exceptions,16
dqc_top_vspine,hold_slack_ns,0.009542
dqc_top_vspine,max_delays_ns,1.741
dqc_top_vspine,period_ns,0.937
dqc_top_vspine,power_mw,325.884
dqc_top_vspine,row_cycles_scaled,880
dqc_top_vspine,setup_slack_ns,0.030716
dqc_top_vspine,synth_cells,16173
dqc_top_vspine,timed_endpoints,23818
dqc_top_vspine,wire_length_um,313973
