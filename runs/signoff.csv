name,figure,value
ime_channel,bench_copy_line_cycles,20.89
ime_channel,bench_encrypted_line_cycles,49.8
ime_channel,bench_encrypted_write_line_cycles,48.5
ime_channel,bench_key_commit_cycles,680
ime_channel,bench_mbist_cycles,12339
ime_channel,bench_partial_write_cycles,89.06
ime_channel,bench_plaintext_line_cycles,4
ime_channel,bench_plaintext_line_cycles_l96,6.75
ime_channel,bench_plaintext_read_latency_cycles,4
ime_channel,bench_round_stages,1
ime_channel,bench_stream_line_cycles,11.12
ime_channel,cell_area_um2,7954.88
ime_channel,core_area_um2,19122.4
ime_channel,die_area_um2,19263.3
ime_channel,encrypted_line_ring_cycles,49.8
ime_channel,excepted_endpoints,0
ime_channel,exceptions,7
ime_channel,hold_slack_ns,0.008581
ime_channel,partial_write_ring_cycles,89.06
ime_channel,period_ns,1
ime_channel,power_mw,50.6036
ime_channel,setup_slack_ns,0.017912
ime_channel,synth_cells,46762
ime_channel,timed_endpoints,87604
ime_channel,wire_length_um,378689
ime_top,bench_copy_line_cycles,20.89
ime_top,bench_encrypted_line_cycles,49.8
ime_top,bench_encrypted_write_line_cycles,48.5
ime_top,bench_key_commit_cycles,680
ime_top,bench_mbist_cycles,12339
ime_top,bench_partial_write_cycles,89.06
ime_top,bench_plaintext_line_cycles,4
ime_top,bench_plaintext_line_cycles_l96,6.75
ime_top,bench_plaintext_read_latency_cycles,4
ime_top,bench_round_stages,1
ime_top,bench_stream_line_cycles,11.12
ime_top,cell_area_um2,4538.46
ime_top,core_area_um2,183730
ime_top,die_area_um2,184580
ime_top,excepted_endpoints,15902
ime_top,exceptions,24
ime_top,hold_slack_ns,0.000757
ime_top,max_delays_ns,45
ime_top,period_ns,1
ime_top,power_mw,7.36984
ime_top,setup_slack_ns,0
ime_top,synth_cells,9410
ime_top,timed_endpoints,45880
ime_top,wire_length_um,365659
