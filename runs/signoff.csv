name,figure,value
channel_slice,bench_cycles,3278
channel_slice,bench_payload_gbps,542.95
channel_slice,cell_area_um2,5176.67
channel_slice,core_area_um2,10818.1
channel_slice,die_area_um2,11415
channel_slice,excepted_endpoints,0
channel_slice,exceptions,4
channel_slice,hold_slack_ns,0.007316
channel_slice,period_ns,0.943
channel_slice,power_mw,61.5981
channel_slice,setup_slack_ns,0.023155
channel_slice,synth_cells,28619
channel_slice,timed_endpoints,22804
channel_slice,wire_length_um,281820
hollowware,bench_cycles,3278
hollowware,bench_payload_gbps,542.95
hollowware,cell_area_um2,3683.23
hollowware,core_area_um2,76362.7
hollowware,die_area_um2,77566.2
hollowware,excepted_endpoints,244
hollowware,exceptions,16
hollowware,hold_slack_ns,0.010013
hollowware,max_delays_ns,10.943
hollowware,period_ns,0.943
hollowware,power_mw,271.466
hollowware,setup_slack_ns,0.040338
hollowware,synth_cells,15085
hollowware,timed_endpoints,26092
hollowware,wire_length_um,153419
hollowware_b,bench_cycles,3278
hollowware_b,bench_payload_gbps,542.95
hollowware_b,cell_area_um2,3734.17
hollowware_b,core_area_um2,70169.3
hollowware_b,die_area_um2,71360.9
hollowware_b,excepted_endpoints,244
hollowware_b,exceptions,16
hollowware_b,hold_slack_ns,0.009734
hollowware_b,max_delays_ns,10.943
hollowware_b,period_ns,0.943
hollowware_b,power_mw,271.579
hollowware_b,setup_slack_ns,0.040159
hollowware_b,synth_cells,15085
hollowware_b,timed_endpoints,26092
hollowware_b,wire_length_um,152441
hollowware_b_eco,bench_cycles,3278
hollowware_b_eco,bench_payload_gbps,542.95
hollowware_b_eco,cell_area_um2,3769.75
hollowware_b_eco,core_area_um2,70169.3
hollowware_b_eco,die_area_um2,71360.9
hollowware_b_eco,excepted_endpoints,244
hollowware_b_eco,exceptions,16
hollowware_b_eco,hold_slack_ns,0.008326
hollowware_b_eco,max_delays_ns,10.943
hollowware_b_eco,period_ns,0.943
hollowware_b_eco,power_mw,271.66
hollowware_b_eco,setup_slack_ns,0.026249
hollowware_b_eco,synth_cells,15554
hollowware_b_eco,timed_endpoints,26220
hollowware_b_eco,wire_length_um,157291
