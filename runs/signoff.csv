name,figure,value
umber_rrs-base,bench_channel_hold_cycles,5
umber_rrs-base,bench_cycles,66900
umber_rrs-base,bench_member_wait_under_traffic_cycles,1253
umber_rrs-base,bench_port_turnaround_cycles,6
umber_rrs-base,bench_sense_wait_under_traffic_cycles,6349
umber_rrs-base,bench_soft_codeword_cycles,432
umber_rrs-base,cell_area_um2,3466.82
umber_rrs-base,core_area_um2,86315
umber_rrs-base,die_area_um2,87276.6
umber_rrs-base,excepted_endpoints,738
umber_rrs-base,exceptions,10
umber_rrs-base,hold_slack_ns,0.000977
umber_rrs-base,max_delays_ns,1.176
umber_rrs-base,period_ns,1.176
umber_rrs-base,power_mw,179.337
umber_rrs-base,setup_slack_ns,0.011545
umber_rrs-base,synth_cells,18365
umber_rrs-base,timed_endpoints,20854
umber_rrs-base,wire_length_um,435322
umber_rrs-final,bench_channel_hold_cycles,5
umber_rrs-final,bench_cycles,62542
umber_rrs-final,bench_member_wait_under_traffic_cycles,1572
umber_rrs-final,bench_normal_wait_under_urgent_cycles,242
umber_rrs-final,bench_port_turnaround_cycles,6
umber_rrs-final,bench_sense_wait_under_traffic_cycles,6921
umber_rrs-final,bench_soft_codeword_cycles,432
umber_rrs-final,bench_urgent_rebuild_wait_cycles,2030
umber_rrs-final,cell_area_um2,3335.03
umber_rrs-final,core_area_um2,86315
umber_rrs-final,die_area_um2,87276.6
umber_rrs-final,excepted_endpoints,934
umber_rrs-final,exceptions,10
umber_rrs-final,hold_slack_ns,0.004548
umber_rrs-final,max_delays_ns,1.176
umber_rrs-final,period_ns,1.176
umber_rrs-final,power_mw,182.17
umber_rrs-final,setup_slack_ns,0.016404
umber_rrs-final,synth_cells,19157
umber_rrs-final,timed_endpoints,21086
umber_rrs-final,wire_length_um,420268
umber_slice-base,bench_channel_hold_cycles,5
umber_slice-base,bench_cycles,66900
umber_slice-base,bench_member_wait_under_traffic_cycles,1253
umber_slice-base,bench_port_turnaround_cycles,6
umber_slice-base,bench_sense_wait_under_traffic_cycles,6349
umber_slice-base,bench_soft_codeword_cycles,432
umber_slice-base,cell_area_um2,3641.34
umber_slice-base,core_area_um2,13488.2
umber_slice-base,die_area_um2,13996.8
umber_slice-base,excepted_endpoints,0
umber_slice-base,exceptions,2
umber_slice-base,hold_slack_ns,0.005382
umber_slice-base,period_ns,1.176
umber_slice-base,power_mw,38.8533
umber_slice-base,setup_slack_ns,0.005022
umber_slice-base,synth_cells,21942
umber_slice-base,timed_endpoints,19184
umber_slice-base,wire_length_um,234483
umber_slice-final,bench_channel_hold_cycles,5
umber_slice-final,bench_cycles,62542
umber_slice-final,bench_member_wait_under_traffic_cycles,1572
umber_slice-final,bench_normal_wait_under_urgent_cycles,242
umber_slice-final,bench_port_turnaround_cycles,6
umber_slice-final,bench_sense_wait_under_traffic_cycles,6921
umber_slice-final,bench_soft_codeword_cycles,432
umber_slice-final,bench_urgent_rebuild_wait_cycles,2030
umber_slice-final,cell_area_um2,4019.75
umber_slice-final,core_area_um2,13488.2
umber_slice-final,die_area_um2,13996.8
umber_slice-final,excepted_endpoints,0
umber_slice-final,exceptions,2
umber_slice-final,hold_slack_ns,0.004956
umber_slice-final,period_ns,1.176
umber_slice-final,power_mw,39.557
umber_slice-final,setup_slack_ns,0.003712
umber_slice-final,synth_cells,23867
umber_slice-final,timed_endpoints,20288
umber_slice-final,wire_length_um,251431
