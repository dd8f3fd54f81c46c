name,figure,value
crowfoot,bench_egress_payload_aligned64_pct,85.87
crowfoot,bench_egress_payload_pct,85.85
crowfoot,bench_read_to_cmd_cycles,9
crowfoot,cell_area_um2,16552.9
crowfoot,core_area_um2,189881
crowfoot,die_area_um2,190814
crowfoot,excepted_endpoints,328
crowfoot,exceptions,8
crowfoot,hold_slack_ns,0.003684
crowfoot,max_delays_ns,1
crowfoot,period_ns,1.0395
crowfoot,power_mw,366.774
crowfoot,setup_slack_ns,0.012217
crowfoot,synth_cells,81195
crowfoot,timed_endpoints,90464
crowfoot,wire_length_um,1.42121e+06
crowfoot_1g,bench_egress_payload_aligned64_pct,85.87
crowfoot_1g,bench_egress_payload_pct,85.85
crowfoot_1g,bench_read_to_cmd_cycles,9
crowfoot_1g,cell_area_um2,16553.1
crowfoot_1g,core_area_um2,189881
crowfoot_1g,die_area_um2,190814
crowfoot_1g,excepted_endpoints,328
crowfoot_1g,exceptions,8
crowfoot_1g,hold_slack_ns,0.00339
crowfoot_1g,max_delays_ns,1
crowfoot_1g,period_ns,1
crowfoot_1g,power_mw,374.616
crowfoot_1g,setup_slack_ns,0.003794
crowfoot_1g,synth_cells,81195
crowfoot_1g,timed_endpoints,90464
crowfoot_1g,wire_length_um,1.42124e+06
crowfoot_slice,bench_egress_payload_aligned64_pct,85.87
crowfoot_slice,bench_egress_payload_pct,85.85
crowfoot_slice,bench_read_to_cmd_cycles,9
crowfoot_slice,cell_area_um2,2704.88
crowfoot_slice,core_area_um2,13182.9
crowfoot_slice,die_area_um2,13437.3
crowfoot_slice,excepted_endpoints,0
crowfoot_slice,exceptions,1
crowfoot_slice,hold_slack_ns,0.012834
crowfoot_slice,period_ns,1.0395
crowfoot_slice,power_mw,41.1878
crowfoot_slice,setup_slack_ns,0.004566
crowfoot_slice,synth_cells,16354
crowfoot_slice,timed_endpoints,16488
crowfoot_slice,wire_length_um,126458
crowfoot_slice_1g,bench_egress_payload_aligned64_pct,85.87
crowfoot_slice_1g,bench_egress_payload_pct,85.85
crowfoot_slice_1g,bench_read_to_cmd_cycles,9
crowfoot_slice_1g,cell_area_um2,2704.81
crowfoot_slice_1g,core_area_um2,13182.9
crowfoot_slice_1g,die_area_um2,13437.3
crowfoot_slice_1g,excepted_endpoints,0
crowfoot_slice_1g,exceptions,1
crowfoot_slice_1g,hold_slack_ns,0.012834
crowfoot_slice_1g,period_ns,1
crowfoot_slice_1g,power_mw,41.9833
crowfoot_slice_1g,setup_slack_ns,0.010549
crowfoot_slice_1g,synth_cells,16354
crowfoot_slice_1g,timed_endpoints,16488
crowfoot_slice_1g,wire_length_um,126455
