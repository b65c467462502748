name,figure,value
ime_channel,bench_copy_line_cycles,21.88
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
ime_channel,cell_area_um2,8033.06
ime_channel,core_area_um2,18784.4
ime_channel,die_area_um2,18923.7
ime_channel,encrypted_line_ring_cycles,49.8
ime_channel,excepted_endpoints,0
ime_channel,exceptions,7
ime_channel,hold_slack_ns,0.011246
ime_channel,partial_write_ring_cycles,89.06
ime_channel,period_ns,1
ime_channel,power_mw,50.8353
ime_channel,setup_slack_ns,0.014685
ime_channel,synth_cells,46240
ime_channel,timed_endpoints,88560
ime_channel,wire_length_um,384141
