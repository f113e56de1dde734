name,figure,value
channel_slice,bench_cycles,3278
channel_slice,bench_payload_gbps,542.95
channel_slice,cell_area_um2,5126.53
channel_slice,core_area_um2,10797.5
channel_slice,die_area_um2,11393.4
channel_slice,excepted_endpoints,0
channel_slice,exceptions,4
channel_slice,hold_slack_ns,0.007411
channel_slice,period_ns,0.943
channel_slice,power_mw,61.6243
channel_slice,setup_slack_ns,0.012445
channel_slice,synth_cells,28360
channel_slice,timed_endpoints,22740
channel_slice,wire_length_um,273517
hollowware,bench_cycles,3278
hollowware,bench_payload_gbps,542.95
hollowware,cell_area_um2,3690.64
hollowware,core_area_um2,76362.7
hollowware,die_area_um2,77566.2
hollowware,excepted_endpoints,244
hollowware,exceptions,16
hollowware,hold_slack_ns,0.001847
hollowware,max_delays_ns,10.943
hollowware,period_ns,0.943
hollowware,power_mw,271.569
hollowware,setup_slack_ns,0.041033
hollowware,synth_cells,15085
hollowware,timed_endpoints,26092
hollowware,wire_length_um,156989
hollowware_b,bench_cycles,3278
hollowware_b,bench_payload_gbps,542.95
hollowware_b,cell_area_um2,3703.15
hollowware_b,core_area_um2,70169.3
hollowware_b,die_area_um2,71360.9
hollowware_b,excepted_endpoints,244
hollowware_b,exceptions,16
hollowware_b,hold_slack_ns,0.008128
hollowware_b,max_delays_ns,10.943
hollowware_b,period_ns,0.943
hollowware_b,power_mw,271.613
hollowware_b,setup_slack_ns,0.04084
hollowware_b,synth_cells,15085
hollowware_b,timed_endpoints,26092
hollowware_b,wire_length_um,158281
hollowware_b_eco,bench_cycles,3278
hollowware_b_eco,bench_payload_gbps,542.95
hollowware_b_eco,cell_area_um2,3733.97
hollowware_b_eco,core_area_um2,70169.3
hollowware_b_eco,die_area_um2,71360.9
hollowware_b_eco,excepted_endpoints,244
hollowware_b_eco,exceptions,16
hollowware_b_eco,hold_slack_ns,0.008128
hollowware_b_eco,max_delays_ns,10.943
hollowware_b_eco,period_ns,0.943
hollowware_b_eco,power_mw,271.695
hollowware_b_eco,setup_slack_ns,0.009121
hollowware_b_eco,synth_cells,15554
hollowware_b_eco,timed_endpoints,26220
hollowware_b_eco,wire_length_um,163056
