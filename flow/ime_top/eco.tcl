# timing repair of the routed top against sign-off's parasitics and reference pins, then an incremental route

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)

# sign-off's constraints and parasitics, in its units
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set touch_up [info exists ::env(ECO_TOUCH_UP)]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
# a touch-up keeps the clock tree's cells and its sinks where and as they stand, so that no clock net is routed again
# through the crowded band: the first touch-up of top-eco-36 sent the net of a leaf of station 0 back to the router,
# which took it along M4 in jogs, and its nine sinks' slew rose from 45 to 64 ps at TT against sign-off's 60 ps
# (run top-signoff-9)
set held {}
if { $touch_up } {
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  puts "eco: [llength $held] cells of the clock nets held in place"
}

# repair, with fillers out of the way and the routes of every changed net redone
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
global_route -start_incremental
# the stations meet the west block's mean again on the extracted parasitics, before any repair reads their clocks
# it counts in ps, as the tree step does. A touch-up pass (ECO_TOUCH_UP) reads the parasitics of the layout before
# it and only repairs what they still show, since the first pass sees its own new wires by estimate alone
set ::balance_rerouted {}
if { !$touch_up } {
  set ::balance_on_estimates 0
  set_cmd_units -time ps
  source [file join [file dirname [info script]] balance_stations.tcl]
  set_cmd_units -time ns
}
# design and setup repair keep off the weak cells, as the flow does: a delay cell that they chose or sized down to
# drove long wires at up to 0.79 ns slew (runs top-eco-18 and top-eco-20). Hold repair may use them again
set weak_cells [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
set_dont_use $weak_cells
# In a touch-up the repair reads slews on the nets under case analysis, as sign-off does: this timer leaves the
# test_mode and scan_en trees without slews while the ports are constant, so two test_mode repeaters that sign-off
# read at 0.352 and 0.339 ns looked like 0.16 ns here (run top-eco-33). The drivers of pins over the limit less
# ECO_UPSIZE_MARGIN take the strongest cell of their kind first (eco_slew.tcl), so that their routes stay, and the
# design repair mends what is left, keeping off the nets of those drivers: it split such a net again for the
# sharper edges that it asks of nets over a partition, and the new middle wire took the same 294 um route
# (run top-eco-34). The case analysis is set again before timing repair
set upsized {}
if { $touch_up } {
  set case_lines [lsearch -all -inline [split [read [set sdc [open $::env(ECO_SDC)]]] "\n"] {set_case_analysis *}]
  close $sdc
  unset_case_analysis [get_ports {test_mode scan_en}]
  source [file join [file dirname [info script]] eco_slew.tcl]
  set limit [expr {$::env(ECO_SLEW_LIMIT) * (100.0 - $::env(ECO_UPSIZE_MARGIN)) / 100.0}]
  foreach net [eco_upsize_slew_drivers [dict create BUF BUFx12f INV INVx13] $limit $::env(ECO_SLEW_LIMIT)] {
    lappend ::balance_rerouted $net
    lappend upsized $net
    $net setDoNotTouch 1
  }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
if { $touch_up } {
  foreach net $upsized {
    $net setDoNotTouch 0
  }
  puts "eco: slew pins left after design repair: [eco_slew_violators]"
  foreach line $case_lines {
    eval $line
  }
}
# setup first, then hold with setup kept 10 ps clear: hold buffers alone had left 68 data ends and 5 outputs
# a few ps short at SS once extracted (run top-eco-7). Setup repair aims past that margin (ECO_SETUP_MARGIN, 20 ps),
# set when flat timing read port paths into the partitions 15 ps worse than their views (trial outline-2); most of
# such a gap came from the flat check's own reference register (run top-eco-10), and a margin of 45 ps changed nothing
# a touch-up moves no cells for setup, to keep the nets that it sends to be routed again few: the first touch-up
# of run top-eco-34 sent 4,061, each a chance of a new detour
set moves {}
if { $touch_up } {
  set moves -skip_cell_moves
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose {*}$moves
unset_dont_use $weak_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.010 -max_buffer_percent 50 -verbose
# narrow windows: hold buffers to the low threshold voltage, then buffers ahead of the ends still short of hold
if { !$touch_up } {
  source [file join [file dirname [info script]] eco_windows.tcl]
  eco_tight_windows $::env(ECO_WINDOW_SETUP) $::env(ECO_HOLD_MARGIN) $::env(ECO_PAD_CELL) $::env(ECO_PAD_MIN_SETUP)
}
report_worst_slack -max
report_worst_slack -min
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [$inst getLocation] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net $::balance_rerouted {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach inst $held {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUTPUT_ODB)
