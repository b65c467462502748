set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# partitions in channel order, by the block that host_req_valid[c] reaches
proc partition_of_port { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    return "NULL"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "ime_channel" } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ime_channel" } {
    lappend partitions $inst
  }
}
set channels [llength $partitions]
if { $channels != 8 } {
  utl::error FLW 30 "expected eight ime_channel blocks, found $channels"
}
set ordered {}
for { set channel 0 } { $channel < $channels } { incr channel } {
  set inst [partition_of_port $block "host_req_valid\[$channel\]"]
  if { $inst == "NULL" } {
    utl::error FLW 31 "host_req_valid\[$channel\] reaches no ime_channel"
  }
  lappend ordered $inst
}

# partitions on the M5 track step
set step $::env(PARTITION_STEP)
set width [um [[[lindex $ordered 0] getMaster] getWidth]]
set x [expr {ceil(($core_lx + $::env(WEST_BLOCK_WIDTH) + $::env(PARTITION_GAP)) / $step - 1e-6) * $step}]
set pitch [expr {ceil(($width + $::env(PARTITION_GAP)) / $step - 1e-6) * $step}]
set channel 0
foreach inst $ordered {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($::env(PARTITION_Y) * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "channel $channel [$inst getName] at [format %.3f $x] $::env(PARTITION_Y)"
  set x [expr {$x + $pitch}]
  incr channel
}
set east [um [[[lindex $ordered end] getBBox] xMax]]
if { $east > [um [$core xMax]] + 1e-3 } {
  utl::error FLW 32 "channel 7 ends at $east, beyond the core"
}

# host and scheduler pins over their partition pins
proc bit_of { name } {
  if { [regexp {\[(\d+)\]$} $name -> bit] } {
    return $bit
  }
  return 0
}

proc field_of { name } {
  regsub {\[\d+\]$} $name "" field
  return $field
}

proc channel_pin_x { bterm } {
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "ime_channel" } {
      set box [$iterm getBBox]
      return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return ""
}

set ns_layer $::env(PIN_LAYER_NS)
set die_uy [um [$die yMax]]
set die_ly [um [$die yMin]]
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string match host_* $name] } {
    set y $die_uy
  } elseif { [string match sched_* $name] } {
    set y $die_ly
  } else {
    continue
  }
  if { [$bterm getNet] == "NULL" } {
    utl::error FLW 33 "port $name is not connected"
  }
  set x [channel_pin_x $bterm]
  if { $x == "" } {
    utl::error FLW 34 "port $name does not reach a partition pin"
  }
  place_pin -pin_name $name -layer $ns_layer -location [list $x $y] -force_to_die_boundary
  incr placed
}
puts "channel ports placed over their partitions: $placed"

# west edge pins from the south
set west_fields {clk rst_n test_mode scan_en scan_in scan_out reg_clk reg_rst_n csr_req
  csr_write csr_addr csr_wdata csr_ack csr_rdata csr_error tck tap_trst_n tap_tms tap_tdi tap_tdo}
set west_pins {}
foreach field $west_fields {
  set members {}
  foreach bterm [$block getBTerms] {
    if { [field_of [$bterm getName]] == $field } {
      lappend members [list [bit_of [$bterm getName]] [$bterm getName]]
    }
  }
  if { $members == {} } {
    utl::error FLW 35 "no port named $field"
  }
  foreach member [lsort -integer -index 0 $members] {
    lappend west_pins [lindex $member 1]
  }
}
set west_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_WEST)]
set track [um [$west_layer getPitch]]
set low [expr {$::env(PARTITION_Y) / 2.0}]
set high [expr {$core_uy - 2.0}]
set tracks [expr {int(floor(($high - $low) / $track / [llength $west_pins]))}]
if { $tracks < 2 } {
  utl::error FLW 36 "[llength $west_pins] pins do not fit on the west edge"
}
set y $low
foreach name $west_pins {
  place_pin -pin_name $name -layer $::env(PIN_LAYER_WEST) -location [list [um [$die xMin]] $y] -force_to_die_boundary
  set y [expr {$y + $tracks * $track}]
}
puts "west edge pins: [llength $west_pins] every [expr {$tracks * $track}] um"

set unplaced 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
      incr unplaced
    }
  }
}
if { $unplaced > 0 } {
  utl::error FLW 37 "$unplaced pins have no place"
}

source $::env(SCAN_SWAP_TCL)

# regions are filled after the scan swap, which makes the flops anew
proc member_of { name prefixes } {
  set plain [string map {\\ ""} $name]
  foreach prefix $prefixes {
    if { [string first $prefix $plain] == 0 } {
      return 1
    }
  }
  return 0
}

proc make_region { block name boxes } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  return [odb::dbGroup_create $region $name]
}

set core_ly [$core yMin]
set core_hy [$core yMax]
set west_x [expr {[$core xMin] + round($::env(WEST_BLOCK_WIDTH) * $dbu)}]
set west_group [make_region $block west_block [list [list [$core xMin] $core_ly $west_x $core_hy]]]
set gap [expr {round($::env(PARTITION_GAP) * $dbu)}]
set station_groups {}
set channel 0
foreach inst $ordered {
  set box [$inst getBBox]
  set lx [expr {max([$box xMin] - $gap, $west_x)}]
  set hx [expr {min([$box xMin] + round($::env(STATION_WIDTH) * $dbu), [$box xMax])}]
  set boxes [list [list $lx $core_ly $hx [$box yMin]]]
  lappend station_groups [make_region $block station_$channel $boxes]
  incr channel
}
set members 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set placed_in ""
  for { set channel 0 } { $channel < $channels } { incr channel } {
    if { [member_of $name [list [format $::env(STATION_PREFIX) $channel]]] } {
      set placed_in [lindex $station_groups $channel]
    }
  }
  if { $placed_in == "" && [member_of $name $::env(WEST_BLOCK_PREFIXES)] } {
    set placed_in $west_group
  }
  if { $placed_in != "" } {
    $placed_in addInst $inst
    incr members
  }
}
puts "region members: $members"

# the legalizer keeps other cells out of a region, so a gate whose neighbours on small nets all lie in one region joins it
# gates between regions stay free
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$inst getGroup] == "NULL" && ![string match TAPCELL* [$master getName]] } {
    lappend loose $inst
  }
}
for { set round 0 } { $round < $::env(REGION_GATE_ROUNDS) } { incr round } {
  set joined 0
  set still {}
  foreach inst $loose {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if { $group != "NULL" && [$other getInst] != $inst } {
          dict incr votes [$group getName]
        }
      }
    }
    if { [dict size $votes] != 1 } {
      lappend still $inst
      continue
    }
    [$block findGroup [lindex [dict keys $votes] 0]] addInst $inst
    incr joined
  }
  set loose $still
  puts "gates joined to regions in round $round: $joined"
}
