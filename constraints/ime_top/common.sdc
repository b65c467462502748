# ime_mode is set by the file that sources this one: func, shift, capture, mbist or flow

source /opt/signoff/sdc.tcl

# clocks
set shift_period 10000.0
if {$ime_mode eq "shift"} {
  set clk_period $shift_period
  set reg_clk_period $shift_period
} else {
  set clk_period 1000.0
  set reg_clk_period 5000.0
}
set tck_period 20000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
    # the tester holds both resets off while it captures
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports reg_rst_n]
  }
}

# drivers and loads
# timing views are written with IME_VIEWS set, because the model would count the driver into every arc
if {![info exists ::env(IME_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]
set_load 4 [get_ports -filter "direction == output" host_*]
if {$ime_mode ne "shift"} {
  set_load 2 [get_ports -filter "direction == output" sched_*]
}

set clk_mean [at_mean_arrival clk]
set reg_clk_mean [at_mean_arrival reg_clk]
set tck_mean [at_mean_arrival tck]

# host and scheduler links
if {$ime_mode eq "shift"} {
  set host_budget [expr {0.4 * $clk_period}]
  set sched_budget [expr {0.4 * $clk_period}]
  set csr_budget [expr {0.4 * $reg_clk_period}]
} else {
  set host_budget 450
  set sched_budget 350
  set csr_budget 2000
}
set_input_delay {*}$clk_mean -max $host_budget [get_ports -filter "direction == input" host_*]
set_input_delay {*}$clk_mean -min 0 [get_ports -filter "direction == input" host_*]
set_output_delay {*}$clk_mean -max $host_budget [get_ports -filter "direction == output" host_*]
set_output_delay {*}$clk_mean -min 0 [get_ports -filter "direction == output" host_*]
set_input_delay {*}$clk_mean -max $sched_budget [get_ports -filter "direction == input" sched_*]
set_input_delay {*}$clk_mean -min 0 [get_ports -filter "direction == input" sched_*]
set_output_delay {*}$clk_mean -max $sched_budget [get_ports -filter "direction == output" sched_*]
set_output_delay {*}$clk_mean -min 0 [get_ports -filter "direction == output" sched_*]

# register port
set_input_delay {*}$reg_clk_mean -max $csr_budget [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$reg_clk_mean -min 0 [get_ports -filter "direction == input" csr_*]
set_output_delay {*}$reg_clk_mean -max $csr_budget [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$reg_clk_mean -min 0 [get_ports -filter "direction == output" csr_*]

# test access port
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tck_mean -max $tap_budget [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$tck_mean -min 0 [get_ports {tap_tms tap_tdi tap_trst_n}]
set_output_delay {*}$tck_mean -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$tck_mean -min 0 [get_ports tap_tdo]

# scan ports
# the chains pass through both core domains, and outside shift a hop onto reg_clk is a crossing bounded below, so the ports count from clk.
# in shift the chains end in the west block, on a reg_clk or a clk run (the stitch does not fix which); their outputs
# count from reg_clk's registers, and a chain ending on clk is timed against them as in one clock
set scan_budget [expr {0.4 * $clk_period}]
set scan_out_mean $clk_mean
if {$ime_mode eq "shift"} {
  set scan_out_mean $reg_clk_mean
}
set_input_delay {*}$clk_mean -max $scan_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$clk_mean -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$scan_out_mean -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_out_mean -min 0 [get_ports scan_out*]

# resets
switch $ime_mode {
  shift {
    # in test mode both pins drive the resets straight through the synchronizers' bypass,
    # and the tester changes them only with the clocks stopped, so they are bounded by a shift period
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
    set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
  }
  func -
  mbist -
  flow {
    # both resets are asserted at any time and released through their synchronizers
    # the bound runs from the pin itself, so the ports carry no outside delay and no reference to the tree's arrival
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
    # the core reset crosses up to 1.3 mm to the far partitions and stations, so its assertion gets two periods.
    # every port is gated by the synchronizer of the logic behind it, so gating and reset start together wherever the edge arrives.
    set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
    set_false_path -hold -from [get_ports reg_rst_n]
  }
}

if {$ime_mode eq "flow"} {
  # test mode changes only with the clocks stopped, and every sign-off mode holds it by case analysis
  # its loads, the mode synchronizers among them, are still bounded by a shift period
  set_max_delay $shift_period -ignore_clock_latency -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
  # the scan enable switches only between shift bursts at 100 MHz, and every sign-off mode holds it by case analysis or times it at the shift period
  set_max_delay $shift_period -from [get_ports scan_en]
  set_max_delay $shift_period -through [get_nets u_scan_clear.scan_shift_en]
}

# clock crossings
set fast_bound [expr {min($clk_period, $reg_clk_period)}]
# clk, reg_clk and tck are unrelated, so every crossing goes through a synchronizer or waits on one
if {$ime_mode eq "shift"} {
  # the tester drives clk and reg_clk from one edge in shift, so the chains' hops between them are timed as in one clock.
  # the scanned flops take SI while scan_en is high, so their functional D inputs keep the crossings' hold exception,
  # and so do their SE inputs, whose internal scan enable is set before the first shift and holds
  foreach {from to} {clk reg_clk reg_clk clk} {
    set held_inputs [get_pins -of_objects [all_registers -clock $to] -filter "direction == input && (name == D || name == SE)"]
    set_false_path -hold -from [get_clocks $from] -to $held_inputs
  }
} else {
  set_max_delay $fast_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  set_max_delay $fast_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# the tap reset also reaches the memory test's synchronizer, after its own 40% outside the pin
set_max_delay [expr {$tap_budget + $clk_period}] -ignore_clock_latency -from [get_ports tap_trst_n] -to [get_clocks clk]
