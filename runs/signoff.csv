name,figure,value
channel_slice,bench_cycles,3278
channel_slice,bench_payload_gbps,542.95
channel_slice,cell_area_um2,5040.89
channel_slice,core_area_um2,10805.2
channel_slice,die_area_um2,11401.5
channel_slice,excepted_endpoints,0
channel_slice,exceptions,4
channel_slice,hold_slack_ns,0.006059
channel_slice,period_ns,0.943
channel_slice,power_mw,61.4639
channel_slice,setup_slack_ns,0.034547
channel_slice,synth_cells,28283
channel_slice,timed_endpoints,22740
channel_slice,wire_length_um,278459
hollowware,bench_cycles,3278
hollowware,bench_payload_gbps,542.95
hollowware,cell_area_um2,3670.24
hollowware,core_area_um2,76479.9
hollowware,die_area_um2,77684.3
hollowware,excepted_endpoints,244
hollowware,exceptions,16
hollowware,hold_slack_ns,0.009525
hollowware,max_delays_ns,10.943
hollowware,period_ns,0.943
hollowware,power_mw,270.974
hollowware,setup_slack_ns,0.024942
hollowware,synth_cells,15095
hollowware,timed_endpoints,26100
hollowware,wire_length_um,163798
hollowware_b,bench_cycles,3278
hollowware_b,bench_payload_gbps,542.95
hollowware_b,cell_area_um2,3812.16
hollowware_b,core_area_um2,70282.5
hollowware_b,die_area_um2,71469.5
hollowware_b,excepted_endpoints,244
hollowware_b,exceptions,16
hollowware_b,hold_slack_ns,0.010061
hollowware_b,max_delays_ns,10.943
hollowware_b,period_ns,0.943
hollowware_b,power_mw,271.298
hollowware_b,setup_slack_ns,0.040249
hollowware_b,synth_cells,15095
hollowware_b,timed_endpoints,26100
hollowware_b,wire_length_um,162698
