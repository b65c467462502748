foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# wires by placement, or by the global routes that a routed database holds
if { [info exists ::env(PLACED_PARASITICS)] } {
  estimate_parasitics -$::env(PLACED_PARASITICS)
} else {
  estimate_parasitics -placement
}

set report $::env(TIMING_REPORT)
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout cap slew input_pins} -digits 1 > $report.max.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout slew} -digits 1 > $report.min.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt

# worst path of each failing or near end, with its cell levels
set summary [open $report.paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property [lindex $points end] pin]
  set levels 0
  foreach point $points {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" && ![sta::Pin_is_top_level_port $pin] } {
      incr levels
    }
  }
  puts $summary [format "%8.1f %3d %s -> %s" [get_property $path slack] $levels [get_full_name $start] [get_full_name $end]]
}
close $summary
