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
synth-2,aa21e62+,ime_channel,synth,50673,7336.9,-77,-485683.2,,,,"ROUND_STAGES = 2; first whole partition; wns by the layout estimate (rst_n to host_rsp_valid through the port gate), tns by timing without wires; SLVT 13.5% of cells"
synth-3,8ed8dbf+,ime_channel,synth,51293,7394.2,-126,-480515.1,,,,"ROUND_STAGES = 2; partition as placed below; wns by the layout estimate (rst_n to host_req_ready through the port gate), tns by timing without wires; SLVT 10.2% of cells"
place-1,8ed8dbf+,ime_channel,3_3_place_gp,56235,8432.8,-135.3,-8692.1,16.7,,,"ROUND_STAGES = 2; global placement with scan swapped and stitched (2 chains); 80.7% of the core used with macros, against the floorplan check's 40..60%; placed netlist proved equal to the RTL"
synth-4,efa05dd+,ime_top,synth,8266,1286.6,-58,-98538.2,,,,"partitions timed by stand-in views of the placed partition; wns by the layout estimate (tap_trst_n into the memory test's synchronizer), tns by timing without wires; SLVT 0.9% of cells"
synth-5,16a72d1+,ime_channel,synth,44282,6399.1,-136,-107214.4,,,,"ROUND_STAGES = 1; wns by the layout estimate (rst_n to host_req_ready through the scan bypass of the partition's reset synchronizer), tns by timing without wires; SLVT 5.2% of cells"
place-2,16a72d1+,ime_channel,3_3_place_gp,50075,7388.9,-208.1,-11202.7,28.6,,,ROUND_STAGES = 1; 50.3% of the core used; worst rst_n to host_req_ready through the test-mode bypass of the partition's own reset synchronizer; placed netlist proved equal to the RTL
synth-6,16a72d1+,ime_channel,synth,43896,6367.2,4,-39916.5,,,,"ROUND_STAGES = 1; the reset timed from the clock edge in the flow; wns by the layout estimate, tns by timing without wires; SLVT 7.0% of cells"
place-3,16a72d1+,ime_channel,3_3_place_gp,50041,7398.0,-68.5,-5820.2,26.8,,,"ROUND_STAGES = 1; 50.3% of the core used; worst now the XTS S-box stage (sub_state), before any repair; placed netlist proved equal to the RTL"
top-synth-1,10fdbb2+,ime_top,synth,8266,1295.2,-57,-4403.3,,,,"partitions timed by the routed partition's abstract; wns by the layout estimate (tap_trst_n into the memory test's synchronizer), tns by timing without wires"
top-place-1,10fdbb2+,ime_top,3_3_place_gp,,2779,-1582.9,-1810917.6,19.5,,,"stand-in partition views; stock timing-driven placement, which left some 10,000 buffers across the strip and west-block gates in the channels; func mode, worst u_spine.rec_chan to u_regs.err_count through gates pulled 390 um east"
top-place-5,10fdbb2+,ime_top,3_3_place_gp,,2150,-975.1,-800527.4,54.1,395789,,"partition abstract; placer's rebuffering off, port buffers and lockup latches moved to their pins, repair in the placement hook; func mode, all misses from rst_n or to scan_out; global route overflows in the south band (port buffers pushed sideways)"
top-place-7,10fdbb2+,ime_top,3_3_place_gp,,,-1386.2,-1491229.4,44.8,5095,,"port buffers fixed in two rows under their pins and stations in the south band only; overflow down to 5,095 tracks, but the legalizer fenced repair buffers out of the regions, and the scan hops into the bands missed by 137 ps"
top-place-17,10fdbb2+,ime_top,3_3_place_gp,14886,2225.8,-1398.8,-638614.4,56.2,36,,"gates joined to their registers' regions, stations 60 um wide, repeaters at 80 um on the scan hops, repair in the functional view; func mode misses only rst_n assertion (to host/sched outputs, station and partition reset pins) and scan_out; all other ends met by placement estimate (-45.1 ps by global-route estimate); flow mode -1595.8 from scan_en; floorplan check 31 of 31"
cts-1,2b3d06c+,ime_channel,4_1_cts,,,2.6,0.0,10.0,,,"ROUND_STAGES = 1; both corners, tree for the registers alone (-max_skew 60, clock wires estimated as M5), macro clock pins then joined to the nearest leaf nets; 130 ps edge and 258 ps latency at the staging macro's rclk, 894 hold buffers; replaced by cts-2"
cts-2,2b3d06c+,ime_channel,4_1_cts,50579,7494.2,4.6,0.0,10.0,,,"ROUND_STAGES = 1; each macro on a buffer of its own fed from its nearest leaf buffer's input; register tree 188-191 ps at the slow corner, macro pins up to 222 ps; 369 hold buffers; figures after the repair that follows the tree"
grt-1,2b3d06c+,ime_channel,5_1_grt,50839,7527.4,17.7,0.0,10.0,0,,"ROUND_STAGES = 1; tree nets above the leaves on M5-M6; first routes 2095 tracks over, none after 4 extra passes and after repair; 51.0% of the core used"
route-1,2b3d06c+,ime_channel,5_route,50839,7527.4,,,,,0,"ROUND_STAGES = 1; detailed route clean after 5 passes (4661 markers at the first), 364,812 um of wire; fillers placed"
final-1,2b3d06c+,ime_channel,6_final,50839,7527.4,19.6,0.0,8.5,0,0,"ROUND_STAGES = 1; GDS and views; one session a corner on extracted wires: slow 19.7/17.1, typical 145.0/6.1, fast 195.4/0.3 ps setup/hold without input drivers"
signoff-1,2b3d06c+,ime_channel,signoff,50839,7470.5,-317.1,-797198.0,8.9,,0,"ROUND_STAGES = 1; FAIL: slack (rst_n through the consensus term of the reset bypass, 6734 endpoints at SS), ir 1.50% at the tag macro, structure (unlisted unread host_req_addr[5:0] and constant evt_data[31:28]), gatesim test=ordering on the synthesized and final netlists, mutants (bench fails on the RTL as Yosys reads it), record; worst setup without the reset +35.7 ps"
final-2,2b3d06c+,ime_channel,4_1_cts,50635,7493.4,4.5,0.0,10.0,,,"ROUND_STAGES = 1; from the power grid on: macro M5 straps at 1.08 um, reset bypass rebuilt as AO22 before repair; register tree 192-197 ps, macro pins up to 236 ps; 386 hold buffers"
final-2,2b3d06c+,ime_channel,5_1_grt,50865,7521.7,11.3,0.0,11.0,0,,ROUND_STAGES = 1; no overflow after the extra passes; 51.0% of the core used
final-2,2b3d06c+,ime_channel,6_final,50865,7521.7,13.2,0.0,9.5,0,0,"ROUND_STAGES = 1; detailed route clean, 363,592 um of wire; one session a corner on extracted wires: slow 13.2/8.9, typical 149.5/8.1, fast 202.5/0.4 ps setup/hold without input drivers"
top-place-21,10fdbb2+,ime_top,3_3_place_gp,15971,2197.5,-1151.5,-1561288.8,56.3,489,,"final placement of this round, on the partition abstract of 22:05; func mode by placement estimate; misses only rst_n assertion into west-block data through one shared reset inverter that the placer left at x = 655 um (200 ends) and scan_out of channels 2 to 7 (12 ends, -619 ps); every other end met, also by global-route estimate; capture -619 (scan_out) and -127 (scan-entry clear to station 7); shift +611; flow mode -2019 from scan_en; floorplan check 31 of 31"
top-clock-1,10fdbb2+,ime_top,cts-trial,,,,,,,,"clock trunk script tried on the legalized top-place-21 outside the flow, tree builder on the leaf nets only; partition pins within 6 ps at SS (959 to 965 ps) and FF (600 to 605 ps); with one BUFx2 after the west branch and two after each station sibling, the top's clk registers and the partitions' registers (by the abstract's clock tree path) lie within 99 ps at SS and 82 ps at FF, against 174 ps with the trunk alone"
top-place-27,2d97b17+,ime_top,3_3_place_gp,16332,2252.2,-746.6,-48159.0,12.8,196,,"stations with their own reset synchronizer and test_mode copy; reset gates copied per region from the rst_n net (no west-block end misses), every chain ends on west-block reg_clk registers beside scan_out with both long hops on reg_clk lockups, electrical repair rerun for the scan enable; func and mbist miss only rst_n assertion under its one-period bound (216 ends: host and scheduler valid and ready of channels 2 to 7, partition rst_n pins 3 to 7, stations 4 to 7); every other end met by +68.9 ps; capture +68.9, shift +637.3 (removal -13.3 from reg_rst_n with ideal clocks); flow -746.6 from rst_n; floorplan check 31 of 31; placed checks still fail on STA-3793 (tied chan_id) and STA-3582 (crossing bound ending at a lockup)"
signoff-2,2b3d06c+,ime_channel,signoff,50865,7464.8,24.3,0.0,9.2,,0,"ROUND_STAGES = 1; layout of final-2; FAIL: ir 0.558% at the tag macro (from 1.50%), mutants (bench fails on the RTL as Yosys reads it); slack, gatesim, structure, drc, lvs, routing, equiv, clocks and the rest pass; figures written with --record"
top-place-28,4bda755,ime_top,3_3_place_gp,,,69.6,0.0,12.8,,,"reset assertion bounded at two core periods across the strip (it reaches the far partitions and stations in about 870 ps); func, capture and mbist +69.6 ps setup, +12.8 ps hold; shift +637.7 ps setup, -13.3 ps hold (reg_rst_n removal, ideal clocks); 85.2% of the core used; placed check still fails on two timer warnings"
final-3,3a47f78,ime_channel,6_final,51120,7606.9,16.5,0.0,10.0,0,0,"reset bypass drawn as an AO22 in the RTL, macro rows halo 1.62 um in y; register tree 260-269 ps; 748 hold buffers after the tree; detailed route clean after 5 passes; views one session a corner, slow 16.5/17.0, typical 145.2/7.9, fast 195.9/3.2 ps setup/hold without input drivers"
signoff-3,3a47f78,ime_channel,signoff,51120,7606.9,,,,,,"layout of final-3; stopped after 83 minutes once the grid was changed; ir open at 0.558%, unchanged, because the macro grid's straps stayed inside the macro; slack 90 of 90, lvs, equiv, crossings, routing, power, macros, bench and coverage passed; drc, gatesim, rtl and mutants did not finish"
top-clock-2,3a47f78+,ime_top,4_1_cts,,,-35.2,,-84.8,,,"trunk in the flow, reg_clk and tck trees from their ports, five BUFx2 after each station sibling and four after the west branch; a separate reg_clk branch for the lockups (hold -1,201 ps) and a BUFx16f trunk at one hop a step on M6-M7 (808 ps to the pins) were tried and taken back; the handshake inputs have no timing window at the ports"
top-route-1,3a47f78+,ime_top,5_route,,,,,,399,716,"first detailed route; 716 violations at the partitions' south edges (500 V6 cut spacing, 206 M5 spacing) from the core grid's strap 0.15 um below them; final report stopped on 7 shorts"
top-route-2,594390b,ime_top,6_final,,,-53.6,,-40.7,266,0,"core grid stops 0.6 um short of each partition; detailed route clean after 5 passes; sign-off slack before repair: setup -53.6 ps (26 ends), hold -40.7 ps at FF (728 ends)"
top-eco-1,594390b,ime_top,eco,,,-51.0,,-39.8,,0,"hold repair on the routed top with sign-off's parasitics and reference pins: 1,642 hold buffers, 3,286 nets rerouted, no router violation; setup -51.0 ps (80 ends), hold -39.8 ps at FF (27 ends); four slew misses up to 0.53 ns left, repaired in the next round"
final-4,c44cd4e,ime_channel,6_final,50657,7593.5,5.3,0.0,10.0,0,0,"RTL with constant left-hand part-select bases; macro grid straps asked to run through the halo, which the grid builder did not do (the tag macro's drop stayed at 0.558%); 1,327 hold buffers; detailed route clean; 51.7% of the core (cells, taps, macros); views slow 23.0/19.4, typical 149.2/13.5, fast 211.5/-0.8 ps setup/hold without input drivers; skew 31.9 ps SS, 24.7 ps FF"
top-eco-3,5d959b8,ime_top,eco,41386,4224.9,-18.0,,-60.6,,0,"on partition final-4; stations balanced to the west block after the tree; before the repair setup -18.0 ps (12 ends), hold -60.6 ps at FF (820 ends); 1,351 hold buffers in the repair, 20,207 in the top in all; skew 78.1 ps SS and 46.1 ps FF at the top, 98.6 and 78.5 ps with all partitions; SLVT 21.9%; 16 scan chains of 4,417 to 4,421 flops"
signoff-4,c44cd4e,ime_channel,signoff,50657,7593.5,,,,,,"layout of final-4; stopped after the top's LVS showed the shared tie cell of evt_data[31:28]; lvs, equiv, crossings, slack (90 of 90), electrical, corners and macros had passed"
final-5,7cf7d47,ime_channel,6_final,50540,7580.7,9.1,0.0,9.8,0,0,"each output port on a net of its own (three tie cells added for evt_data[31:29]); detailed route clean; 51.6% of the core; views slow 15.2/19.7, typical 152.1/7.8, fast 202.6/2.5 ps setup/hold without input drivers; skew 38.1 ps SS, 24.0 ps FF; SLVT 5.0%"
top-mut4,a6b710a,ime_top,mutants,,,,,,,,"first mutants run that judges anything: all-modules draw 24 of 30 caught (26 needed), control draw passes; survivors in the TAP (Exit1-DR branch), MBIST pattern bit, spine reset value, scan-entry clear counter, a data register reset value and a table address bit"
top-eco-4,7cf7d47,ime_top,eco,42202,4255.7,-6.8,,-75.9,,0,"on partition final-5; stations balanced after the tree; 999 hold buffers in the repair, 21,311 in the top in all; 2,245 nets rerouted, no router violation; skew 90.4 ps SS and 46.2 ps FF at the top, 107.5 and 76.0 ps with all partitions; SLVT 19.5%; scan, reset and MBIST checks pass on the routed netlists (MBIST 12,040 cycles)"
top-signoff-1,7cf7d47,ime_top,signoff,42202,4255.7,-6.8,,-75.9,,,"layout of top-eco-4; every check but drc, mutants, bench, coverage and crossings; FAIL slack (port feedthroughs), electrical (7 scan wires at most 0.337 ns), equiv and rtl (16 partition scan_in pins); lvs, gatesim 20 of 20, power, ir, routing, grid and structure pass; crossings in a separate run: 17 of 19, every crossing listed"
ci-1,c74da36,ime_top,ci,,,,,,,,"fresh clone, empty HOME, under load from two sign-off runs: 8 of 9 steps passed in 2,380 s; the mutants step caught 26 of 30 and 14 of 20 (both bars met) but failed on its now stale pending row; coverage 99.94% of lines, 99.08% of branches"
signoff-5,7cf7d47,ime_channel,signoff,50540,7580.7,,,,,0,"layout of final-5; FAIL: electrical (chan_id[1] unbuffered), record (synth cells 45,067 against 43,896 recorded), mutants only on a stale pending row (27 of 30 and 15 of 20 caught, both bars met); ir open at 0.558%; slack 90 of 90, drc, lvs, equiv, rtl, gatesim 20 of 20, crossings, bench, coverage and power (49.9 mW) pass"
final-6,16d6096,ime_channel,6_final,,,13.9,0,,,0,"three-entry port buffers with registered room flags (RTL f1369b9), port buffers kept through repair, tag macro straps 0.216 um; 45,984 synthesized cells; views' setup and hold at SS 140/147 ps host_req_valid, 129/128 host_rsp_ready, 162/166 sched_req_ready, 89/132 sched_rsp_valid"
final-7,be9eaa4,ime_channel,6_final,,,7.3,0,,,0,"flow pads the handshake inputs' short branches by 80 ps: windows at SS 206, 179, 212 and 192 ps, but setup times rose to 148, 142, 227 and 201 ps"
top-eco-5,be9eaa4,ime_top,eco,,,-54.5,,-25.6,,,"on partition final-7, third west-branch delay buffer; sign-off slack before repair: setup -54.5 ps at host_req_valid and -53.0 ps at host_rsp_ready (32 ends), hold -25.6 ps at FF; the padding had moved the window, not narrowed it"
final-8,39ce41c,ime_channel,6_final,,,14.6,0,,,0,"landing register on host requests, buffers drive the port from the oldest entry, padding removed; 47,235 synthesized cells; setup at SS 34 ps host_req_valid, 114 host_rsp_ready (a seven-gate count behind ready), 60 sched_req_ready, 137 sched_rsp_valid; host_req_ready 83 ps later at SS"
final-9,b746714,ime_channel,6_final,54308,8090.1,12.1,0,,,0,"RTL freeze; next counts formed before ready selects one, handshake inputs budgeted 200 ps tighter, host_req_ready registered; 46,244 synthesized cells; setup at SS -58 to -22 ps and windows 100 to 123 ps on the handshake inputs; 54.0% utilization; skew 23.0/16.1 ps (SS/FF); SLVT 9.1%; scan 2 x 4,624 flops and reset checks pass"
top-eco-6,c071394,ime_top,eco,,,8.5,,7.6,,0,"on partition final-9; sign-off slack before repair +8.5 ps setup, +7.6 ps hold; 982 hold buffers in the repair, 2,318 nets rerouted, no router violation; partial sign-off: slack 96 of 96 real items, equiv and rtl pass, crossings 19 of 19 after the entries named u_mbist.*, 9 slew pins at most 0.50 ns; skew 83.8/49.9 ps at the top, 103.2/49.9 ps across the hierarchy; scan 16 chains of 4,758 to 4,761 flops, reset and MBIST (12,040 cycles) pass"
top-eco-7,d1c4167,ime_top,eco,,,33.5,,-0.2,,0,"two west-branch delay buffers again, repair wires split at 100 um, scan hops every 60 um; slack before repair +33.5 ps setup, -0.2 ps hold at FF; 679 hold buffers, 1,629 nets rerouted; partial sign-off: slew passes, but setup -2.1 ps at SS on 68 data ends and -8.8 ps on 5 sched_req_data outputs after the hold repair; flat timing -93.1 ps on an output"
top-eco-8,ab01c59,ime_top,eco,,,,,,,0,"setup repair ahead of hold repair in the ECO, hold kept 10 ps clear of setup; 754 hold buffers, 144 repair buffers, 1,790 nets rerouted, no router violation; partial sign-off: slack 96 of 96, electrical passes; flat timing passes in every mode (setup +1.4 ps at SS, hold +11.2 ps at FF); skew 94.4/51.5 ps at the top, 94.4/66.8 ps across the hierarchy; SLVT 18.3%; scan, reset and MBIST (12,040 cycles) pass"
signoff-6,c071394,ime_channel,signoff,46240,8033.1,14.7,,11.2,,0,"layout of final-9, whole run with --record; every check passes (slack 90 of 90, drc, lvs, equiv, rtl, gatesim 20 of 20, crossings, bench, coverage 99.71% lines and 98.85% branches, mutants 28 of 30 and 15 of 20, power 50.84 mW, ir 0.393%/0.348%); FAIL only on three pending rows that the run showed stale (ir twice, electrical) and the stale record row, removed after"
ir-trial-1,4f3101b,ime_channel,ir-trial,,,,,,,,"partition grid rebuilt on the routed layout of final-5 (pdngen -ripup) in four variants and solved with sign-off's instance powers and via resistances, its M6 pins as sources, outside the flow: drop at the tag macro 0.56% as built, 0.40% with macro M5 straps at 0.54 um pitch, 0.34% at 0.216 um width, 0.39% with M6 at 2.7 um pitch; macro M6 straps alone left the macro grid unconnected"
top-signoff-2,230feb3,ime_top,signoff,40400,,,,,,,"layout of top-eco-8, first whole run, with --record; 25 checks pass (slack 96 of 96, electrical, equiv, rtl, lvs, crossings 19 of 19, clocks, bench, coverage, power 412.7 mW, ir 1.77%/1.74%); FAIL gatesim (the port buffer's assertion at time 0 from random starts) and drc (7,334 M4.W.3 markers over the partitions' empty macros); OPEN mutants 24 of 30 and levels"
top-signoff-2-gatesim,3c89f43,ime_top,signoff-gatesim,,,,,,,,"same layout, --only gatesim after the assertion's removal and with the two stuck-bit MBIST runs: 24 of 24 pass"
ci-2,5d27cbf,ime_top,ci,,,,,,,,"fresh clone, empty HOME, quiet machine: 9 of 9 steps passed in 27 minutes; the top's mutants step ends OPEN on its pending row (24 of 30 on the all-modules draw, the control draw passes)"
signoff-7,fc9c6c9,ime_channel,signoff,46240,8033.1,14.7,,11.2,,0,"layout of final-9 (unchanged since signoff-6), whole run with --record: SIGNOFF PASS, 28 checks pass (slack 90 of 90, drc, lvs, equiv, rtl, gatesim 20 of 20, crossings 8 of 8, bench, coverage 99.71% lines and 98.85% branches, mutants 28 of 30 and 15 of 20, power 50.84 mW, ir 0.393%/0.348%); routed utilization 54.0%"
outline-1,ecefb32+,ime_channel,route-trial,,8017.3,12.7,,12.0,,,"partition 171.504 x 112.32 um (was 168.48): routed utilization 52.97%, sign-off slack 90 of 90 (--only placement,slack), skew 38.7/25.0 ps; not adopted"
outline-1,ecefb32+,ime_top,eco-trial,,,7.8,,3.1,,,top 1473.336 um wide for the wider partitions: sign-off slack 96 of 96 but 3 slew misses (0.350 ns) after the ECO hold repair sized a repair buffer down to HB1xp67; hierarchy skew 121.1 ps at SS against 100; flat func setup -17.1 ps at SS; not adopted
top-signoff-3,40e4f86,ime_top,signoff,40400,,7.4,,7.8,,7334,"layout of top-eco-8 with the partition of final-9, whole run with --record: SIGNOFF OPEN, 27 checks pass (slack 96 of 96, electrical, equiv, rtl, lvs, crossings 19 of 19, clocks 44 of 44, bench, coverage, gatesim 24 of 24, power 412.7 mW, ir 1.77%/1.74%, levels); open mutants 25 of 30 and 17 of 20, open drc (7,334 M4.W.3 over the nested macros, a tool row; make check-drc-nested-ime_top finds all inside their pins)"
ci-3,580c5a7,ime_top,ci,,,,,,,,"fresh clone, empty HOME, beside the top sign-off: 9 of 9 steps passed in 27.6 minutes; the top mutants step caught 25 of 30 on the all-modules draw"
outline-2,ecefb32+,ime_channel,route-trial,,8038.3,12.7,,9.0,,,"outline-1 partition with CTS_ARGS -max_skew 25 (was 60): utilization 53.08%, skew 21.8/18.0 ps, sign-off slack and electrical pass (--only); not adopted"
outline-2,ecefb32+,ime_top,eco-trial,,,4.4,,-7.8,,,"top on the outline-2 partition: hierarchy skew 78.1/68.8 ps, electrical passes, 4 hold items fail at FF by 7.8 ps (channel 0 handshake inputs), flat func setup -6.1 ps at SS; not adopted"
ci-4,00f1849,ime_top,ci,,,,,,,,"fresh clone, empty HOME, FLOW_HOME unset, quiet machine: 9 of 9 steps passed in 22.5 minutes (a run before the export of FLOW_HOME stopped at synthesis with FLOW_HOME unset)"
final-10,bce58f7,ime_channel,6_final,54266,8095.3,12.7,0,9.0,,0,"171.504 um outline, CTS -max_skew 25; DEF identical to trial outline-2; utilization 53.08%; skew 21.8/18.0 ps; SLVT 9.1%; scan 2 x 4,624 flops and reset pass; IR fails at sign-off (signoff-8)"
top-eco-9,a46b9f0,ime_top,eco,43214,,16.9,,5.3,,0,"top on final-10, synthesized again; ECO with setup to 20 ps and 641 hold buffers swapped to SLVT on narrow windows, 17 buffers ahead of hold ends (a first form swapped 3,700 and took SLVT to 32.8%); partial sign-off slack 96 of 96 and electrical pass; flat timing passes (setup +4.4 ps SS, hold +10.4 ps FF); skew 51.3/28.4 ps top, 67.7/64.7 ps across; SLVT 25.7%; scan 16 chains (longest 4,761), reset and MBIST (12,040 cycles) pass"
signoff-8,bce58f7,ime_channel,signoff,54266,8038.3,12.7,,9.0,,0,"layout of final-10, whole run with --record: SIGNOFF FAIL on ir only (0.739% VDD, 0.811% VSS against 0.5% at the macro clock buffers, the M5 grid 5.6 um short of the moved macro column); 27 checks pass (slack 90 of 90, power 50.92 mW, bench, coverage, mutants, gatesim)"
final-11,e83d086,ime_channel,6_final,54195,8065.2,9.7,0,5.6,,0,"final-10 with the core M5 straps at offset 3.324 um; utilization 52.92%; skew 26.2/22.0 ps; SLVT 8.3%; scan 2 x 4,624 flops and reset pass"
signoff-9,5cf72a6,ime_channel,signoff,54195,8008.2,9.7,,5.6,,0,"layout of final-11, whole run with --record: SIGNOFF PASS, 28 checks (slack 90 of 90, ir 0.348%/0.324%, power 50.94 mW, drc, lvs, equiv, rtl, bench, coverage, mutants, gatesim)"
top-eco-10,0587c64,ime_top,eco,41734,,0.0,,6.0,,0,"top on final-11, synthesized again; worst setup 0 ps where a scan lockup latch borrows time; reg_clk long wires buffered after the tree (0.35 ns slew at SS before); ECO swaps 877 hold buffers to LVT (SLVT swaps at a 45 ps goal took the share to 37.4%; removing hold buffers left 14 hold ends short), sign-off slack 96 of 96 and electrical pass (--only); flat setup -24.7 ps at SS and hierarchy skew 102.9 ps at SS fail; SLVT 21.2%; scan, reset, MBIST (12,040 cycles) pass"
ci-5,0587c64,ime_top,ci,,,,,,,,"fresh clone, empty HOME, PATH of the system folders only, at the lowest priority beside the top's whole sign-off: 10 of 10 steps passed in 28.5 minutes, the unit testbenches among them"
top-eco-11,d2cb6ef,ime_top,eco,44096,,0.0,,5.0,,0,"top-eco-10's flow with the scan stitch keeping an end half of synchronizer first stages ahead of the partition, built in a separate checkout: crossings 19 of 19, slack 96 of 96 and electrical pass (--only); flat timing against sign-off's budgets -6.1 ps at SS (host_req_write[3] into channel 3) and hierarchy skew 115.1/88.9 ps fail; SLVT 25.3%; scan, reset, MBIST pass; no whole sign-off"
top-signoff-4,0587c64,ime_top,signoff,41734,4240.6,0.0,,6.0,,9695,"layout of top-eco-10 with the partition of final-11, whole run with --record: SIGNOFF FAIL, 25 pass (slack 96 of 96, electrical, equiv, rtl, lvs, clocks, bench, coverage, gatesim 24 of 24, power 413.5 mW, levels); failed crossings (chain 5 ends on a synchronizer's first stage) and ir (1.928% VDD at partition 7); open mutants 25 of 30 and drc (9,695 M4.W.3 over the nested macros, tool row)"
top-eco-12,771ad66,ime_top,eco,,,0.0,,9.4,,0,"top again from its placement: trunk and matched branch at twice the width and spacing, branch in its own row, reg_clk wires buffered ahead of the station balance, stations balanced again in the ECO on sign-off's extraction; slack 96 of 96, electrical, crossings pass (--only); hierarchy skew 94.7/78.0 ps and flat timing pass, both read with sign-off's extraction; SLVT 15.7%; scan, reset, MBIST pass"
top-eco-13,771ad66,ime_top,eco,41185,,0.0,,10.9,,0,"top-eco-12's base with 11 early lockup latches given a delay buffer in the ECO: slack 96 of 96 (hold +10.9 ps), electrical, crossings 19 of 19 pass (--only); hierarchy skew 84.4/72.8 ps, top's own 25.9/21.0 ps, flat timing 8 of 8 pass, all read with sign-off's extraction; SLVT 15.8%; scan, reset, MBIST pass"
ci-6,28d6e29,ime_top,ci,,,,,,,,"fresh clone, empty HOME, PATH of the system folders only, at the lowest priority beside the top's whole sign-off: 10 of 10 steps passed in 28.3 minutes"
top-signoff-5,28d6e29,ime_top,signoff,41185,4172.4,0.0,,10.9,,9699,"layout of top-eco-13 with the partition of final-11, whole run with --record: SIGNOFF OPEN, 27 pass (crossings 19 of 19, slack 96 of 96, ir 1.715%/1.753%, power 413.47 mW, electrical, equiv, rtl, lvs, clocks, bench, coverage, gatesim 24 of 24, levels), none failed; open mutants 25 of 30 and drc (9,699 M4.W.3 over the nested macros, tool row)"
ir-estimate-2,d252daa+,ime_top,place,,,,,,,,"make ir-estimate-ime_top on the placed top under top-eco-13, bumps from scripts/bump_sources.py: 0.863% VDD, 0.900% VSS against the 1.9% share (383.8 mW); with a 0.5% limit it fails, and without the bump files it stops"
ci-7,49ef96f,ime_top,ci,,,,,,,,"fresh clone, empty HOME, PATH of the system folders only, nothing else running: 10 of 10 steps passed in 22.1 minutes"
ci-8,9fe9e66,ime_top,ci,,,,,,,,"fresh clone, empty HOME, PATH of the system folders only, nothing else running: 10 of 10 steps passed in 26.8 minutes"
top-entry-1,6f3508c+,ime_top,clock-trial,,,,,,,,"the clock entry in row 4 of its own (TRUNK_ENTRY_ROW), rebuilt from the clock tree: the trunk's west half ran on M6 throughout, but the entry reached the balance point 26.6 ps later and the partitions' pins spread 30.1 ps at SS against 22.5 ps (base layouts, sign-off's extraction); not adopted"
top-eco-14,7e0b18f,ime_top,eco,41404,,16.4,,6.9,,0,"top-eco-13's base (the same file) with the ECO trimming the trunk's repeaters by threshold flavour (pins 861.2 to 869.8 ps at SS against 861.2 to 884.0) and lifting 29 early reg_clk lockup latches: slack 96 of 96, electrical, crossings pass (--only); hierarchy skew 68.8/66.7 ps, top clk 26.1/22.4, reg_clk 48.9/41.6, tck 7.2/5.7; flat timing 8 of 8 (setup +11.5 ps at SS, hold +5.2 at FF); SLVT 21.1% (15.8%); scan, reset, MBIST pass"
ci-9,bb75699,ime_top,ci,,,,,,,,"fresh clone, empty HOME, PATH of the system folders only, at the lowest priority beside the top's whole sign-off: 10 of 10 steps passed in 26.0 minutes"
top-eco-15,1ca07c1+,ime_top,eco-trial,41412,,,,,,,"top-eco-14's base with the ECO's setup margin at 10 ps in place of 20 (ECO_SETUP_MARGIN): 481 failing ends against 797, but the repair still resized 2,978 cells (2,133 down, 605 to another threshold) and the super-low cells stayed at 8,626 against 8,745 (HB1xp67 to 1,924); sign-off and the project's checks not run; not adopted"
drc-draws-1,f3e70b0,ime_channel,drc-review,,,,,,,0,"the sign-off's drc alone on final-11 with seeds 2 to 13 (44 windows each): all PASS, no judged marker; with signoff-9's draw 167 of 216 windows checked"
drc-draws-1,f3e70b0,ime_top,drc-review,,,,,,,6791,"the sign-off's drc alone on top-eco-14 with seed 2 (385 windows): 6,791 M4.W.3 markers, all inside the nested memory macros' M4 pins (make check-drc-nested-ime_top passes, fails with one marker moved), no other judged rule; with top-signoff-6's draw 554 of 1,924 windows checked"
ci-10,cd41751,ime_top,ci,,,,,,,,"fresh clone, empty HOME, PATH of the system folders only, nothing else running: 10 of 10 steps passed in 21.8 minutes"
signoff-10,a75ee69,ime_channel,signoff,54195,8008.2,9.7,,5.6,,0,"whole sign-off with --record on final-11 after the macro models gained range checks and a coupling fault at any row: SIGNOFF PASS, 28 checks; all 133 figures but the bench time equal signoff-9's; 83 minutes at -j 8"
models-1,a75ee69,ime_top,checks,,,,,,,,"make check-scan-ime_channel check-reset-ime_channel check-scan-ime_top check-reset-ime_top check-mbist-ime_top with the checked macro models on final-11 and top-eco-14: all pass (chains of up to 4,624 and 4,761 flops, MBIST done and pass after 12,040 core cycles)"
verilator-dfg-1,a75ee69+,ime_top,sim-probe,,,,,,,,"the bench with test_mode by continuous assignment again, in a scratch copy: BENCH FAIL in +test=registers on seeds 1 to 5 under the sign-off's Verilator options, BENCH PASS with -fno-dfg and in the four-state simulator; a data-flow temporary shared by seventeen reset synchronizers is written only at time zero"
top-eco-16,c4079a5+,ime_top,eco-trial,32738,,-7.5,,6.8,,,"trial from top-eco-14's placement with the delay cells HB1xp67 to HB4xp67 freed for the tree step's hold repair: 11,387 hold cells against 19,601, hold area 951 against 1,485 um2; sign-off --only slack,electrical,crossings (ime_top-hb1): setup -7.5 ps at SS on host_rsp_ready[2] into channel 2 (its windows do not overlap under the ECO's 5 ps hold margin), hold +6.8 ps; scan, reset, MBIST pass; not adopted"
drc-draws-2,a75ee69,ime_top,drc-review,,,,,,,6600,"the sign-off's drc alone on top-eco-14 with seed 3 (385 windows): 6,600 M4.W.3 markers, all inside the nested memory macros' M4 pins (make check-drc-nested-ime_top passes, fails with one marker moved), no other judged rule; with the default seed and seed 2, 670 of 1,924 windows checked"
ci-11,bdb3778,ime_top,ci,,,,,,,,"fresh clone, empty HOME, PATH of the system folders only, beside the partition's whole sign-off: 10 of 11 steps passed in 30.2 minutes; signoff-design-ime_top failed on the design check, 13 bench runs against at most 12 (mended in 4ff804c)"
ci-12,c4079a5,ime_top,ci,,,,,,,,"fresh clone, empty HOME, PATH of the system folders only, at the lowest priority beside the top's whole sign-off and two trials: 11 of 11 steps passed in 52.1 minutes"
top-signoff-7,4ff804c,ime_top,signoff,41404,4160.9,16.4,,6.9,,9699,"layout of top-eco-14, whole run with --record after the macro models gained range checks and the fault run a row-100 coupling fault: SIGNOFF OPEN, 27 pass, none fails, mutants (25 of 30) and drc (9,699 M4.W.3, tool row) open as in top-signoff-6; every recorded figure as in top-signoff-6; 124 minutes at -j 8"
top-eco-17,44f0360,ime_top,eco-trial,34625,,12.9,,7.2,,,"branch top-hold-delay-cells: delay cells in the tree step's hold repair, and the ECO swaps them to BUFx2 on ends with under 10 ps of setup (1,248) before a buffers-only hold repair: 13,262 hold cells against 19,601; sign-off --only slack (96 of 96), electrical, crossings pass (ime_top-hb3); flat timing 8 of 8 (+6.8 / +6.0 ps), hierarchy skew 78.6 / 71.0 ps, SLVT 21.8%, scan, reset, MBIST pass; whole sign-off not run"
ci-13,56db92b,ime_top,ci,,,,,,,,"fresh clone, empty HOME, PATH of the system folders only, nothing else running: 11 of 11 steps passed in 20.9 minutes"
ci-14,6c262c6,ime_top,ci,,,,,,,,"fresh clone on a new machine with an empty build folder, empty HOME, PATH of the system folders only, its own layouts running beside it: 11 of 11 steps passed, the longest lane (the top's mutants) 18.7 minutes"
final-12,d21b40a,ime_channel,6_final,52741,7954.9,17.9,0,8.6,,0,"built from an empty folder with the sequencer's mends (flush done behind the scheduler port, cache queues in turn, events counted per kind): 46,762 synthesized cells; sign-off --only slack and electrical pass (run ch1); skew 22.7/19.3 ps; SLVT 8.1%; scan 2 x 4,570 flops and reset pass"
signoff-11,b97e37a,ime_channel,signoff,52741,7954.9,17.9,,8.6,,0,"layout of final-12, whole run with --record: SIGNOFF PASS, 28 checks; power 50.60 mW, IR 0.303%/0.314%, mutants 27 of 30 and 15 of 20, lines/branches 99.71%/98.88%; 43 minutes at -j 8"
top-eco-18,050cf66+,ime_top,eco,,,-34.9,,-14.4,,0,"first top of the repairs, with the lockup latches on the clock of the run they follow: sign-off --only (top1) slack 92 of 96 (station 1's tag into partition 0's evt_ready; scan_out hold in shift), electrical 13 of 25 (an HB1xp67 from the ECO's design repair on a station's reset at 0.81 ns), crossings 17 of 19 (stale sources); the old stitch on its placement loses 37,544 bits with reg_clk 2 ns late"
top-eco-19,0d3a420,ime_top,eco,,,,,,,196,"tag compared a cycle early in the station to the east; ECO with a second design repair after the setup repair: 196 route violations left by the south band, final report stopped on extraction faults; not judged"
top-eco-20,46f2eb5+,ime_top,eco-trial,,,-152.3,,-13.2,,0,"same base, ECO with the weak cells barred in design repair only: setup -152 ps from partition 0's evt_valid through a multiplexer placed by the next station, 23 pins over the slew limit, SE hold in shift 13 ps short (top2)"
top-eco-21,46f2eb5+,ime_top,eco-trial,,,-100.3,,,,0,"same base, weak cells barred through design and setup repair: setup -100 ps on sched_req_ready[0], 11 pins over the slew limit (top3); the cause was the lane's multiplexer, mended in RTL"
top-eco-22,ab45769,ime_top,eco,44222,,0.0,,8.0,,0,"each station holds its partition's record: sign-off --only slack 96 of 96, electrical 25 of 25, crossings 19 of 19 once the reset entry named record_* (top4); reg_clk skew 164.9 ps at SS fails, scan dumps after two keys differ in 40 bits, flat timing 7 of 8; reset and MBIST pass; SLVT 15.8%"
top-eco-23,91d6882,ime_top,eco,,,0.0,,4.5,,0,"pass and map cleared two cycles into a core reset, station records reset, reg_clk register leaves lifted toward the latches (15 leaves): slack and electrical pass, crossings 18 of 19 (chain 10 ends a run on a synchronizer's first stage at the entry latch) (top5)"
top-eco-24,91d6882+,ime_top,eco-trial,,,-213.5,,,,0,"stitch moving an all-synchronizer head half to the tail: chain 10's hop to partition 5 on clk misses setup by 213 ps at SS, one pin over the slew limit (top6); not adopted"
top-eco-25,1d1bd66,ime_top,eco,,,-0.7,,8.3,,0,"the head half takes the tail's first other flop; one-pass ECO: setup -0.7 ps on seven handshake inputs and two pins over the slew limit once extracted (top7)"
top-eco-26,9a8d817,ime_top,eco,43331,,0.0,,8.3,,0,"ECO with a touch-up pass on sign-off's extraction of the first pass: slack 96 of 96, electrical 25 of 25, crossings 19 of 19 (top8); skew clk 71.2/42.0, reg_clk 43.0/27.1, tck 4.1/2.3, hierarchy 71.2/61.8 ps; flat timing 8 of 8; scan (16 chains, up to 4,727 flops, either clock 2 ns late), reset and MBIST (12,040 cycles) pass; SLVT 17.1%; 21,121 hold cells"
top-signoff-8,5be4bd2,ime_top,signoff,43331,,0.0,,8.3,,10005,"layout of top-eco-26 with the partition of final-12, whole run with --record: SIGNOFF FAIL, 25 pass; failed ir (VSS 1.985% against 1.9%, VDD 1.808%) and exceptions (the two scan_out false paths match no path); open mutants (25 of 30, same five survivors) and drc (10,005 M4.W.3 on nested macros' pins); power 412.04 mW; 78 minutes at -j 8"
top-eco-27,9a8d817+,ime_top,6_final-trial,,,,,,,0,"trial: top's M5 and M6 core straps at 2.7 um in place of 5.4, base layout only, routed with no violation; sign-off's ir alone 0.420% VDD, 0.430% VSS; no ECO, slack or whole run"
top9,690e9d4,ime_top,signoff-only,43331,,0.0,,8.3,,,"top-eco-26 with scan_out timed from reg_clk in shift: slack 96 of 96, exceptions 3 of 3, sdc, constrained, clocks, crossings, electrical pass"
ci-15,5be4bd2,ime_top,ci,,,,,,,,"fresh clone, empty HOME, PATH of the system folders only, at the lowest priority beside the top's whole sign-off: 11 of 11 steps passed"
ci-16,234abeb,ime_top,ci,,,,,,,,"fresh clone, empty HOME, PATH of the system folders only, nothing else running but a trial placement: 11 of 11 steps passed in about 22 minutes"
top-eco-28,ee51347,ime_top,eco,,,,,,,,"M5 and M6 core straps at 2.7 um: overflow 4,007; run top10: ir 0.42% / 0.43%, slack -232.9 ps on station lane hops, electrical 65 pins"
top-eco-29,468946c,ime_top,eco,,,,,,,,"M6 at 5.4 um: overflow 3,008; run top11: ir 0.34% / 0.37%, slack -106.7 ps on 299 ends (port feeds of channel 2)"
top-eco-30,468946c+,ime_top,eco,,,,,,,,"M6 at 4.05 um in a second checkout: overflow 3,732; run B1: ir 0.34% / 0.40%, setup -0.5 ps, hold -1.0 ps, one slew pin 0.330 ns"
top-eco-31,f6c7879-,ime_top,eco,,,,,,,,"make from the main checkout, base DEF identical to top-eco-30, second touch-up on the base constraints; run top12: hold -6.9 ps, 2 slew pins"
top-eco-32,f6c7879-,ime_top,eco,,,,,,,,"three touch-ups on their own constraints; run top13: setup -3.3 ps, 6 slew pins on detoured new buffers"
top-eco-33,f6c7879-,ime_top,eco,,,,,,,,"touch-ups without a wire length bound: first touch-up unchanged, stopped; its sign-off reports showed test_mode repeaters over the limit that the ECO read at 0.16 ns"
top-eco-34,f6c7879-,ime_top,eco,,,,,,,,"touch-ups lift the case analysis and upsize drivers; run top14: setup -9.2 ps, one slew pin 0.442 ns"
top-eco-35,f6c7879-,ime_top,eco,,,,,,,,"design repair kept off upsized nets, no cell moves; layout after two touch-ups timed clean; third touch-up: run top15 setup -23.9 ps, 4 slew pins"
top-eco-36,f440719,ime_top,eco,43977,,0.0,,0.8,,,"touch-ups stop at the first clean layout; run top16: slack 96 of 96, electrical, crossings pass"
top-signoff-9,f440719,ime_top,signoff,43977,,0.0,,0.8,,10089,"top-eco-36, whole run with --record: SIGNOFF FAIL, 25 pass; clocks (64.3 ps at TT) and levels (partition GDS written again) fail; mutants and drc open; ir 0.34% / 0.40%"
ci-17,f440719,ime_top,ci,,,,,,,,"fresh clone, empty HOME, PATH of the system folders only, beside the top whole run at the lowest priority: 11 of 11 steps passed"
signoff-12,1e88da0,ime_channel,signoff,,,17.9,,8.6,,,"final-12 on its GDS as built now: SIGNOFF PASS, 28 checks, figures equal to signoff-11"
top-eco-37,a43a45d,ime_top,eco,44089,,0.0,,1.2,,,"touch-ups hold the clock nets cells; run C1: slack, electrical, clocks (54.0 ps), crossings pass; project flat timing fails (-23.3 ps setup, -0.1 ps hold); no whole run"
