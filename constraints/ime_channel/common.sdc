# ime_mode is set by the file that sources this one: func, shift, capture, mbist or flow

source /opt/signoff/sdc.tcl

# clock
set shift_period 10000.0
if {$ime_mode eq "shift"} {
  set clk_period $shift_period
} else {
  set clk_period 1000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x28}]

# test mode
switch $ime_mode {
  func -
  mbist {
    # functional operation and memory test run with scan off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # the tester shifts the chains at 100 MHz with test mode on
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # one functional clock edge with test mode on and the chains closed
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # the tester holds reset off while it captures
    set_case_analysis 1 [get_ports rst_n]
  }
}

# drivers and loads
# timing views are written with IME_VIEWS set, because the model would count the driver into every arc
if {![info exists ::env(IME_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

set clk_mean [at_mean_arrival clk]

# port budgets, in ps from the mean clock arrival at this partition's registers
# the host and scheduler ports run straight to the top's pins, where the outside takes 450 and 350 ps.
# another 75 ps covers the top's wire and buffers to the pin (50) and the gap between the top's mean arrival and ours (25).
# the spine ports face a station in the band beside the partition, registered on both sides.
# the station's side gets 400 ps, 60 for its clock-to-output or setup and 340 for the band's wire and repeaters.
# that leaves this side about 570 ps after uncertainty and derate, for the pin's buffer tree and the first register.
# the reset comes from the top's synchronizer and chan_id is tied at the top, so both take the spine's budget.
# scan and test inputs take the top's 40% of the period, plus the same 75 ps.
if {$ime_mode eq "shift"} {
  set host_budget [expr {0.4 * $clk_period + 75}]
  set sched_budget $host_budget
  set spine_budget $host_budget
} else {
  set host_budget 525
  set sched_budget 425
  set spine_budget 400
}
set test_budget [expr {0.4 * $clk_period + 75}]

# host and scheduler links
set_input_delay {*}$clk_mean -max $host_budget [get_ports -filter "direction == input" host_*]
set_input_delay {*}$clk_mean -min 0 [get_ports -filter "direction == input" host_*]
set_output_delay {*}$clk_mean -max $host_budget [get_ports -filter "direction == output" host_*]
set_output_delay {*}$clk_mean -min 0 [get_ports -filter "direction == output" host_*]
set_input_delay {*}$clk_mean -max $sched_budget [get_ports -filter "direction == input" sched_*]
set_input_delay {*}$clk_mean -min 0 [get_ports -filter "direction == input" sched_*]
set_output_delay {*}$clk_mean -max $sched_budget [get_ports -filter "direction == output" sched_*]
set_output_delay {*}$clk_mean -min 0 [get_ports -filter "direction == output" sched_*]

# the top's derated trunk leaves its handshake pins about 100 ps of setup time at SS (base layout of run top-eco-5),
# so their paths inside are held 200 ps tighter than the link budget
set handshake_budget [expr {$host_budget + 200}]
set_input_delay {*}$clk_mean -max $handshake_budget [get_ports {host_req_valid host_rsp_ready sched_req_ready sched_rsp_valid}]

# spine
set spine_inputs [get_ports {bc_* evt_ready chan_id*}]
set spine_outputs [get_ports {evt_valid evt_kind* evt_data* key_pending flush_done bist_quiesced bist_fail*}]
set_input_delay {*}$clk_mean -max $spine_budget $spine_inputs
set_input_delay {*}$clk_mean -min 0 $spine_inputs
set_output_delay {*}$clk_mean -max $spine_budget $spine_outputs
set_output_delay {*}$clk_mean -min 0 $spine_outputs

# reset
# with test mode free the pin also reaches every register and port gate through the synchronizer's scan bypass.
# that path is used only at 10 ns, so the flow times the pin from the clock edge.
set reset_budget [expr {$ime_mode eq "flow" ? 0 : $spine_budget}]
set_input_delay {*}$clk_mean -max $reset_budget [get_ports rst_n]
set_input_delay {*}$clk_mean -min 0 [get_ports rst_n]

# scan and test
set_input_delay {*}$clk_mean -max $test_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$clk_mean -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$clk_mean -max $test_budget [get_ports scan_out*]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out*]

if {$ime_mode eq "flow"} {
  # test mode changes only with the clocks stopped, and every sign-off mode holds it by case analysis
  # its loads, the reset synchronizer's bypass among them, are still bounded by a shift period
  set_max_delay $shift_period -ignore_clock_latency -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
}
