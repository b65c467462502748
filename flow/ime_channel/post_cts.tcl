set block [ord::get_db_block]

# each macro gets a buffer of its own beside its clock pins, fed from the net above the nearest leaf buffer,
# so the macro is clocked with the registers around it and its pins see a sharp edge
set leaf_drivers {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver "NULL"
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [[$iterm getMTerm] getName] == "CLK" } {
      incr sinks
    }
  }
  if { $driver != "NULL" && $sinks > 0 && [[$driver getInst] findITerm A] != "NULL" } {
    lappend leaf_drivers [$driver getInst]
  }
}
if { [llength $leaf_drivers] == 0 } {
  utl::error FLW 30 "no leaf buffers in the clock tree"
}

set pins_by_macro [dict create]
foreach pin $::macro_clock_pins {
  lassign $pin inst_name term_name
  dict lappend pins_by_macro $inst_name $term_name
}
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {inst_name terms} $pins_by_macro {
  set macro [$block findInst $inst_name]
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [lrange [[$macro findITerm $term] getAvgXY] end-1 end] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $terms]}]
  set y [expr {$sum_y / [llength $terms]}]

  set nearest ""
  set nearest_distance 0
  foreach leaf $leaf_drivers {
    lassign [lrange [[$leaf findITerm Y] getAvgXY] end-1 end] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set name clkbuf_macro_$index
  incr index
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach term $terms {
    [$macro findITerm $term] connect $net
  }

  # in the pin strip, just past the macro's halo of 1.08 um
  set box [$macro getBBox]
  set gap [expr {round(1.5 * $dbu)}]
  if { $x <= [$box xMin] + $dbu } {
    set place_x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set place_x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $place_x $y
  $buffer setPlacementStatus PLACED
  puts [format "macro clock %s (%s) on %s beside it, fed with %s from %.1f um away" $inst_name $terms $name \
    [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}
global_connect

# port budgets count from the tree as built
set ::clock_tree_built 1
source $::env(IME_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_tns
report_worst_slack -max
report_worst_slack -min
