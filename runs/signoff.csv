name,figure,value
lillebaelt_oc,bench_feed_gbps,2420.2
lillebaelt_oc,bench_latency_element_bank_0_cycles,4
lillebaelt_oc,bench_latency_element_bank_1_cycles,4
lillebaelt_oc,bench_latency_element_bank_2_cycles,4
lillebaelt_oc,bench_latency_element_bank_3_cycles,4
lillebaelt_oc,bench_latency_element_bank_4_cycles,4
lillebaelt_oc,bench_latency_element_bank_5_cycles,4
lillebaelt_oc,bench_latency_element_bank_6_cycles,4
lillebaelt_oc,bench_latency_element_bank_7_cycles,4
lillebaelt_oc,bench_latency_max_cycles,4
lillebaelt_oc,bench_latency_scale_bank_0_cycles,4
lillebaelt_oc,bench_latency_scale_bank_1_cycles,4
lillebaelt_oc,bench_latency_scale_bank_2_cycles,4
lillebaelt_oc,bench_latency_scale_bank_3_cycles,4
lillebaelt_oc,cell_area_um2,13997.7
lillebaelt_oc,core_area_um2,112563
lillebaelt_oc,die_area_um2,115486
lillebaelt_oc,excepted_endpoints,869
lillebaelt_oc,exceptions,11
lillebaelt_oc,hold_slack_ns,0.013105
lillebaelt_oc,max_delays_ns,2.856
lillebaelt_oc,period_ns,0.952
lillebaelt_oc,power_mw,302.396
lillebaelt_oc,setup_slack_ns,0.020194
lillebaelt_oc,synth_cells,58886
lillebaelt_oc,timed_endpoints,80830
lillebaelt_oc,wire_length_um,2.93955e+06
lillebaelt_oc_1200,bench_feed_gbps,2765.9
lillebaelt_oc_1200,bench_latency_element_bank_0_cycles,4
lillebaelt_oc_1200,bench_latency_element_bank_1_cycles,4
lillebaelt_oc_1200,bench_latency_element_bank_2_cycles,4
lillebaelt_oc_1200,bench_latency_element_bank_3_cycles,4
lillebaelt_oc_1200,bench_latency_element_bank_4_cycles,4
lillebaelt_oc_1200,bench_latency_element_bank_5_cycles,4
lillebaelt_oc_1200,bench_latency_element_bank_6_cycles,4
lillebaelt_oc_1200,bench_latency_element_bank_7_cycles,4
lillebaelt_oc_1200,bench_latency_max_cycles,4
lillebaelt_oc_1200,bench_latency_scale_bank_0_cycles,4
lillebaelt_oc_1200,bench_latency_scale_bank_1_cycles,4
lillebaelt_oc_1200,bench_latency_scale_bank_2_cycles,4
lillebaelt_oc_1200,bench_latency_scale_bank_3_cycles,4
lillebaelt_oc_1200,cell_area_um2,14099
lillebaelt_oc_1200,core_area_um2,112563
lillebaelt_oc_1200,die_area_um2,115486
lillebaelt_oc_1200,excepted_endpoints,869
lillebaelt_oc_1200,exceptions,11
lillebaelt_oc_1200,hold_slack_ns,0.01272
lillebaelt_oc_1200,max_delays_ns,2.499
lillebaelt_oc_1200,period_ns,0.833
lillebaelt_oc_1200,power_mw,345.978
lillebaelt_oc_1200,setup_slack_ns,0.017247
lillebaelt_oc_1200,synth_cells,58858
lillebaelt_oc_1200,timed_endpoints,80838
lillebaelt_oc_1200,wire_length_um,2.9696e+06
lillebaelt_oc_1200_eco,bench_feed_gbps,2765.9
lillebaelt_oc_1200_eco,bench_latency_element_bank_0_cycles,4
lillebaelt_oc_1200_eco,bench_latency_element_bank_1_cycles,4
lillebaelt_oc_1200_eco,bench_latency_element_bank_2_cycles,4
lillebaelt_oc_1200_eco,bench_latency_element_bank_3_cycles,4
lillebaelt_oc_1200_eco,bench_latency_element_bank_4_cycles,4
lillebaelt_oc_1200_eco,bench_latency_element_bank_5_cycles,4
lillebaelt_oc_1200_eco,bench_latency_element_bank_6_cycles,4
lillebaelt_oc_1200_eco,bench_latency_element_bank_7_cycles,4
lillebaelt_oc_1200_eco,bench_latency_max_cycles,4
lillebaelt_oc_1200_eco,bench_latency_scale_bank_0_cycles,4
lillebaelt_oc_1200_eco,bench_latency_scale_bank_1_cycles,4
lillebaelt_oc_1200_eco,bench_latency_scale_bank_2_cycles,4
lillebaelt_oc_1200_eco,bench_latency_scale_bank_3_cycles,4
lillebaelt_oc_1200_eco,cell_area_um2,14099
lillebaelt_oc_1200_eco,core_area_um2,112563
lillebaelt_oc_1200_eco,die_area_um2,115486
lillebaelt_oc_1200_eco,excepted_endpoints,869
lillebaelt_oc_1200_eco,exceptions,11
lillebaelt_oc_1200_eco,hold_slack_ns,0.01272
lillebaelt_oc_1200_eco,max_delays_ns,2.499
lillebaelt_oc_1200_eco,period_ns,0.833
lillebaelt_oc_1200_eco,power_mw,345.979
lillebaelt_oc_1200_eco,setup_slack_ns,0.017247
lillebaelt_oc_1200_eco,synth_cells,58841
lillebaelt_oc_1200_eco,timed_endpoints,80838
lillebaelt_oc_1200_eco,wire_length_um,2.96973e+06
lillebaelt_oc_lp,bench_feed_gbps,2420.2
lillebaelt_oc_lp,bench_latency_element_bank_0_cycles,4
lillebaelt_oc_lp,bench_latency_element_bank_1_cycles,4
lillebaelt_oc_lp,bench_latency_element_bank_2_cycles,4
lillebaelt_oc_lp,bench_latency_element_bank_3_cycles,4
lillebaelt_oc_lp,bench_latency_element_bank_4_cycles,4
lillebaelt_oc_lp,bench_latency_element_bank_5_cycles,4
lillebaelt_oc_lp,bench_latency_element_bank_6_cycles,4
lillebaelt_oc_lp,bench_latency_element_bank_7_cycles,4
lillebaelt_oc_lp,bench_latency_max_cycles,4
lillebaelt_oc_lp,bench_latency_scale_bank_0_cycles,4
lillebaelt_oc_lp,bench_latency_scale_bank_1_cycles,4
lillebaelt_oc_lp,bench_latency_scale_bank_2_cycles,4
lillebaelt_oc_lp,bench_latency_scale_bank_3_cycles,4
lillebaelt_oc_lp,cell_area_um2,14130.5
lillebaelt_oc_lp,core_area_um2,112563
lillebaelt_oc_lp,die_area_um2,115486
lillebaelt_oc_lp,excepted_endpoints,869
lillebaelt_oc_lp,exceptions,11
lillebaelt_oc_lp,hold_slack_ns,0.012293
lillebaelt_oc_lp,max_delays_ns,2.856
lillebaelt_oc_lp,period_ns,0.952
lillebaelt_oc_lp,power_mw,229.584
lillebaelt_oc_lp,setup_slack_ns,0.080571
lillebaelt_oc_lp,synth_cells,58907
lillebaelt_oc_lp,timed_endpoints,80920
lillebaelt_oc_lp,wire_length_um,3.02176e+06
