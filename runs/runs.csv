run,commit,level,stage,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
units-1,f156f79+,ime_channel,synth-unit,18873,2548.3,1,,,,,"ROUND_STAGES = 2; ime_xts alone at 1000 ps, 2181 registers, slack by the estimate; ime_seq not yet written"
units-1,f156f79+,ime_channel,synth-unit,2759,1809.6,43,,,,,"ROUND_STAGES = 2; ime_ccache alone at 1000 ps, 504 registers, slack by the estimate; ime_seq not yet written"
units-1,f156f79+,ime_channel,synth-unit,2534,419.3,11,,,,,"ROUND_STAGES = 2; ime_cfg alone at 1000 ps, 816 registers, slack by the estimate; ime_seq not yet written"
units-1,f156f79+,ime_channel,synth-unit,1886,296.4,50,,,,,"ROUND_STAGES = 2; ime_host_if alone at 1000 ps, 620 registers, slack by the estimate; ime_seq not yet written"
units-1,f156f79+,ime_channel,synth-unit,1883,295.6,78,,,,,"ROUND_STAGES = 2; ime_sched_if alone at 1000 ps, 618 registers, slack by the estimate; ime_seq not yet written"
units-1,f156f79+,ime_channel,synth-unit,1419,194.4,57,,,,,"ROUND_STAGES = 2; ime_ecc_dec alone at 1000 ps, 294 registers, slack by the estimate; ime_seq not yet written"
units-1,f156f79+,ime_channel,synth-unit,787,89.6,156,,,,,"ROUND_STAGES = 2; ime_bist_port alone at 1000 ps, 40 registers, slack by the estimate; ime_seq not yet written"
units-1,f156f79+,ime_channel,synth-unit,292,578.1,301,,,,,"ROUND_STAGES = 2; ime_stage alone at 1000 ps, 0 registers, slack by the estimate; ime_seq not yet written"
units-1,f156f79+,ime_channel,synth-unit,197,34.9,5,,,,,"ROUND_STAGES = 2; ime_ecc_enc alone at 1000 ps, 0 registers, slack by the estimate; ime_seq not yet written"
units-2,aa21e62+,ime_channel,synth-unit,17991,2599.9,3,,,,,"ROUND_STAGES = 2; ime_seq alone at 1000 ps, 3825 registers, slack by the estimate"
synth-1,f156f79+,ime_top,synth,8295,1288.4,37.3,0.0,,,,ime_channel a black box without Liberty; wns and tns by timing without wires; SLVT 0.9% of cells
trial-1,aa21e62+,ime_channel,synth,33978,4942.2,-155.1,-30305.5,,,,"ROUND_STAGES = 2; stand-in ime_seq (512-bit shift register over its inputs, the real unit not yet written); wns and tns by timing without wires, worst path rst_n to host_req_ready through the port gate, XTS S-box stage next; SLVT 8.2% of cells"
synth-2,aa21e62+,ime_channel,synth,50673,7336.9,-77,-485683.2,,,,"ROUND_STAGES = 2; first whole partition; wns by the layout estimate (rst_n to host_rsp_valid through the port gate), tns by timing without wires; SLVT 13.5% of cells", the layout estimate is 77 ps short on rst_n to host_rsp_valid through the port gate; SLVT 13.5% of cells
synth-3,8ed8dbf+,ime_channel,synth,51293,7394.2,-126,-480515.1,,,,"ROUND_STAGES = 2; partition as placed below; wns by the layout estimate (rst_n to host_req_ready through the port gate), tns by timing without wires; SLVT 10.2% of cells", the layout estimate is 126 ps short on rst_n to host_req_ready; SLVT 10.2% of cells
place-1,8ed8dbf+,ime_channel,3_3_place_gp,56235,8432.8,-135.3,-8692.1,16.7,,,"ROUND_STAGES = 2; global placement with scan swapped and stitched (2 chains); 80.7% of the core used with macros, against the floorplan check's 40..60%; placed netlist proved equal to the RTL"
synth-4,efa05dd+,ime_top,synth,8266,1286.6,-58,-98538.2,,,,"partitions timed by stand-in views of the placed partition; wns by the layout estimate (tap_trst_n into the memory test's synchronizer), tns by timing without wires; SLVT 0.9% of cells"
synth-5,16a72d1+,ime_channel,synth,44282,6399.1,-136,-107214.4,,,,"ROUND_STAGES = 1; wns by the layout estimate (rst_n to host_req_ready through the scan bypass of the partition's reset synchronizer), tns by timing without wires; SLVT 5.2% of cells"
place-2,16a72d1+,ime_channel,3_3_place_gp,50075,7388.9,-208.1,-11202.7,28.6,,,ROUND_STAGES = 1; 50.3% of the core used; worst rst_n to host_req_ready through the test-mode bypass of the partition's own reset synchronizer; placed netlist proved equal to the RTL
synth-6,16a72d1+,ime_channel,synth,43896,6367.2,4,-39916.5,,,,"ROUND_STAGES = 1; the reset timed from the clock edge in the flow; wns by the layout estimate, tns by timing without wires; SLVT 7.0% of cells"
place-3,16a72d1+,ime_channel,3_3_place_gp,50041,7398.0,-68.5,-5820.2,26.8,,,"ROUND_STAGES = 1; 50.3% of the core used; worst now the XTS S-box stage (sub_state), before any repair; placed netlist proved equal to the RTL"
