# the placer's own rebuffering left some 10,000 buffers across the strip, so it is off for the top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# port buffers beside their pins, in two rows along the north and south edges
# the pins are 0.288 um apart and a buffer is 0.324 um wide, so one row would push them sideways into the band
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set edges {}
foreach inst [$block getInsts] {
  if { ![regexp {^(input|output)\d+$} [$inst getName]] } {
    continue
  }
  set pin_box ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isInputSignal] == [$iterm isOutputSignal] } {
      continue
    }
    foreach bterm [$net getBTerms] {
      set pin_box [$bterm getBBox]
    }
  }
  if { $pin_box == "" } {
    continue
  }
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if { [$pin_box xMin] <= [[$block getDieArea] xMin] } {
    dict lappend edges west [list $y $inst]
  } elseif { $y > [[$block getDieArea] yMax] / 2 } {
    dict lappend edges north [list $x $inst]
  } else {
    dict lappend edges south [list $x $inst]
  }
}

# taps hold their sites, so a buffer takes the nearest free site in its row or the next
set taken {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc free_x { taken y x width site_width } {
  if { ![dict exists $taken $y] } {
    return $x
  }
  for { set step 0 } { $step < 40 } { incr step } {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      set clear 1
      foreach span [dict get $taken $y] {
        if { $candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0] } {
          set clear 0
          break
        }
      }
      if { $clear } {
        return $candidate
      }
    }
  }
  return $x
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set moved 0
dict for {edge members} $edges {
  set index 0
  foreach member [lsort -integer -index 0 $members] {
    lassign $member along inst
    set width [[$inst getMaster] getWidth]
    if { $edge == "west" } {
      set x [$core xMin]
      set y [expr {[$core yMin] + int(($along - [$core yMin]) / $row_height) * $row_height}]
    } else {
      set x [expr {[$core xMin] + int(($along - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
      set row [expr {$index % 2}]
      set y [expr {$edge == "south" ? [$core yMin] + $row * $row_height : [$core yMax] - ($row + 1) * $row_height}]
    }
    set x [free_x $taken $y $x $width $site_width]
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
    incr moved
  }
}
puts "port buffers moved to their pins: $moved"

# lockup latches beside the flop or partition pin that they feed, so the long hop ends at the latch and not at the next scan input
set latches 0
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  set box ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
    }
  }
  if { $box == "" } {
    continue
  }
  set master [$inst getMaster]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin] - [$master getHeight], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr latches
}
puts "lockup latches moved to their loads: $latches"

# the scan hop from the west block to each band run crosses up to 1.3 mm in one cycle
# it gets strong repeaters at a short pitch in the south band, which the general repair does not choose
proc repeat_hop { block sink master pitch band_y } {
  set net [$sink getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" } {
    return 0
  }
  lassign [[$driver getInst] getLocation] from_x from_y
  lassign [[$sink getInst] getLocation] to_x to_y
  set span [expr {abs($to_x - $from_x)}]
  set count [expr {int($span / $pitch)}]
  if { $count < 1 } {
    return 0
  }
  set held [[$sink getInst] isDoNotTouch]
  [$sink getInst] setDoNotTouch 0
  $sink disconnect
  set previous $net
  for { set index 1 } { $index <= $count } { incr index } {
    set x [expr {round($from_x + ($to_x - $from_x) * $index / ($count + 1.0))}]
    set name "[$net getName]_hop$index"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $band_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm Y] connect $previous
  }
  $sink connect $previous
  [$sink getInst] setDoNotTouch $held
  return $count
}

set hop_master [[ord::get_db] findMaster $::env(TOP_HOP_BUFFER)]
set hop_pitch [expr {round($::env(TOP_HOP_PITCH) * $dbu)}]
set hop_y [expr {[$core yMin] + 4 * $row_height}]
set hops 0
foreach inst [$block getInsts] {
  if { [string match scan_lockup_* [$inst getName]] } {
    incr hops [repeat_hop $block [$inst findITerm D] $hop_master $hop_pitch $hop_y]
  }
}
puts "repeaters on the scan hops: $hops"

# the core reset and the partitions' scan outputs cross the strip as well
# they get the same repeaters, held against the later repair, which would otherwise trade them for area
proc repeat_trunk { block net master pitch band_y } {
  set driver "NULL"
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if { $driver == "NULL" } {
    return 0
  }
  set from_x [lindex [[$driver getInst] getLocation] 0]
  set far 0
  foreach sink $sinks {
    set far [expr {max($far, [[$sink getBBox] xMin])}]
  }
  set count [expr {int(($far - $from_x) / $pitch)}]
  set taps [list $net]
  for { set index 1 } { $index <= $count } { incr index } {
    set name "[$net getName]_trunk$index"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$from_x + $index * $pitch}] $band_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [lindex $taps end]
    set tap [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm Y] connect $tap
    $inst setDoNotTouch 1
    lappend taps $tap
  }
  foreach sink $sinks {
    set index [expr {min($count, max(0, int(([[$sink getBBox] xMin] - $from_x) / $pitch)))}]
    if { $index > 0 } {
      set held [[$sink getInst] isDoNotTouch]
      [$sink getInst] setDoNotTouch 0
      $sink disconnect
      $sink connect [lindex $taps $index]
      [$sink getInst] setDoNotTouch $held
    }
  }
  foreach tap $taps {
    $tap setDoNotTouch 1
  }
  return $count
}

set reset_net [[$block findBTerm rst_n] getNet]
foreach iterm [$reset_net getITerms] {
  if { [regexp {^input\d+$} [[$iterm getInst] getName]] } {
    set reset_net [[[$iterm getInst] findITerm Y] getNet]
  }
}

# one copy of each reset gate for every region that it feeds
# synthesis shares an inverter of rst_n between the west block's reset muxes and the stations', and the placer left it midway
proc region_of { edges x } {
  set region 0
  foreach edge $edges {
    if { $x >= $edge } {
      incr region
    }
  }
  return $region
}

proc inst_x { inst } {
  return [lindex [$inst getLocation] 0]
}

proc clone_by_region { block inst edges } {
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set output $iterm
    }
  }
  if { $output == "NULL" } {
    return 0
  }
  set groups {}
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      dict lappend groups [region_of $edges [[$iterm getBBox] xMin]] $iterm
    }
  }
  set copies 0
  dict for {region sinks} $groups {
    if { $copies == 0 } {
      set copy $inst
    } else {
      set name "[$inst getName]_region$region"
      set copy [odb::dbInst_create [$inst getBlock] [$inst getMaster] $name]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "${name}_out"]
      [$copy findITerm [[$output getMTerm] getName]] connect $net
      foreach sink $sinks {
        $sink disconnect
        $sink connect $net
      }
    }
    set x 0
    set y 0
    foreach sink $sinks {
      set box [$sink getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    $copy setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  return [expr {$copies - 1}]
}

set region_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ime_channel" } {
    lappend region_edges [expr {[inst_x $inst] - round($::env(PARTITION_GAP) * $dbu)}]
  }
}

set reset_copies 0
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [$inst findITerm CLK] == "NULL" && [[$inst getMaster] getName] != "ime_channel" } {
    incr reset_copies [clone_by_region $block $inst $region_edges]
  }
}
puts "reset gates copied into their regions: $reset_copies"
puts "repeaters on the core reset: [repeat_trunk $block $reset_net $hop_master $hop_pitch [expr {$hop_y + 2 * $row_height}]]"

set scan_repeaters 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set port_buffer [[$iterm getInst] findITerm A]
      incr scan_repeaters [repeat_hop $block $port_buffer $hop_master $hop_pitch [expr {$hop_y + 4 * $row_height}]]
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match *_hop* [$inst getName]] } {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [$iterm isOutputSignal] } {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "repeaters on the scan outputs: $scan_repeaters"
global_connect

# repeaters on the long nets (reset, clear, scan enable, spine hops), from legal positions
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)

# the repair sees the functional mode first, without the paths that cannot close across the strip at 1 GHz
# those are reset assertion into the data and port gating, and scan_out at 40% of the period, while the synchronizers' recovery stays
# these settings end with this step, and every report reads the project's constraints
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {rst_n reg_rst_n}] -to [concat [all_registers -data_pins] [all_outputs] [get_pins gen_channel*/*]]
set_false_path -to [get_ports scan_out*]
set_opt_config -keep_reset_gates 1
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin 0

# then capture, with test mode on
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin 0

# the scan enable is constant in both views above, and the stations saw slews of several ns on it, so the electrical repair runs again
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
