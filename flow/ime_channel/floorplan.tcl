set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [expr {[$site getWidth] / double($dbu)}]

# macro origins on this step put their pins on the M4 tracks and their edges on row boundaries
set macro_step 2.16
set keepout $::env(MACRO_ROWS_HALO_X)

proc macros_of { block master_pattern } {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [string match $master_pattern [$master getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc put_macro { inst x y orient shift } {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  set x [pin_track_x $inst [expr {round($x * $dbu)}] $shift]
  $inst setLocation $x [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] $y $orient]
}

# macro pins on the M5 tracks, so that each pin has a via of its own; a macro moved west
# also keeps its west edge less the halo on a site, where the rows beside it end
proc pin_track_x { inst x shift } {
  set block [$inst getBlock]
  set master [$inst getMaster]
  set xs [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
  set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set offset [expr {[lindex $xs 0] % $pitch}]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      break
    }
  }
  if { [$inst getOrient] == "MY" } {
    set centre [expr {[$master getWidth] - $centre}]
  }
  if { $shift == "east" } {
    set miss [expr {($x + $centre - $offset) % $pitch}]
    return [expr {$miss == 0 ? $x : $x + $pitch - $miss}]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set row_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
  for { set step 0 } { $step < 64 } { incr step } {
    set candidate [expr {$x - $step * [$site getWidth]}]
    if { ($candidate + $centre - $offset) % $pitch == 0 && ($candidate - $halo - $row_x) % [$site getWidth] == 0 } {
      return $candidate
    }
  }
  utl::error FLW 6 "no place for [$inst getName] with its pins on the M5 tracks"
}

proc snap_down { value step } {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up { value step } {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# data macro, north-west corner
set data_macros [macros_of $block fakeram_256x128]
if { [llength $data_macros] != 1 } {
  utl::error FLW 1 "expected one fakeram_256x128, found [llength $data_macros]"
}
set data [lindex $data_macros 0]
set data_height [expr {[[$data getMaster] getHeight] / double($dbu)}]
set data_width [expr {[[$data getMaster] getWidth] / double($dbu)}]
put_macro $data $core_lx [snap_down [expr {$core_uy - $data_height}] $macro_step] MY east

# staging and tag macros, east column
set column_x {}
set top $core_uy
foreach inst [macros_of $block fakeregfile_128x64] {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$core_lx + [snap_down [expr {$core_ux - $width - $core_lx}] $site_width]}]
  set y [snap_down [expr {$top - $height}] $macro_step]
  put_macro $inst $x $y R0 west
  lappend column_x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set top [expr {$y - 2 * $::env(MACRO_ROWS_HALO_Y)}]
}
set tag_macros [macros_of $block fakeram7_64x28]
foreach inst $tag_macros {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$core_lx + [snap_down [expr {$core_ux - $width - $core_lx}] $site_width]}]
  put_macro $inst $x [snap_up $core_ly $macro_step] R0 west
  lappend column_x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
}
if { [llength $column_x] != 3 } {
  utl::error FLW 2 "expected two fakeregfile_128x64 and one fakeram7_64x28"
}

# soft blockages leave room for the hold buffers at the macro pins
set room $::env(MACRO_PIN_SIDE_ROOM)
foreach inst [concat $data_macros [macros_of $block fakeregfile_128x64] $tag_macros] {
  set box [$inst getBBox]
  set ly [$box yMin]
  set uy [$box yMax]
  if { [$inst getOrient] == "MY" } {
    set lx [expr {[$box xMax] + round($keepout * $dbu)}]
    set ux [expr {$lx + round($room * $dbu)}]
  } else {
    set ux [expr {[$box xMin] - round($keepout * $dbu)}]
    set lx [expr {$ux - round($room * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
  $blockage setSoft
}

# pin order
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

proc ordered_pins { block fields } {
  set pins {}
  foreach field $fields {
    set members {}
    foreach bterm [$block getBTerms] {
      if { [field_of [$bterm getName]] == $field } {
        lappend members [list [bit_of [$bterm getName]] [$bterm getName]]
      }
    }
    if { $members == {} } {
      utl::error FLW 3 "no port named $field"
    }
    foreach member [lsort -integer -index 0 $members] {
      lappend pins [lindex $member 1]
    }
  }
  return $pins
}

# pins spread on whole tracks
proc place_row { pins edge from to layer_name } {
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {[$tech_layer getPitch] / double($dbu)}]
  set count [llength $pins]
  set tracks [expr {int(floor(($to - $from) / $pitch / $count))}]
  if { $tracks < 2 } {
    utl::error FLW 4 "$count pins do not fit between $from and $to on the $edge edge"
  }
  set step [expr {$tracks * $pitch}]
  set start [expr {$from + (($to - $from) - ($count - 1) * $step) / 2.0}]
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge == "north" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
  set index 0
  foreach pin $pins {
    set x [expr {$start + $index * $step}]
    place_pin -pin_name $pin -layer $layer_name -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts "pins $edge [llength $pins] from [format %.2f $start] step [format %.3f $step]"
}

set pin_layer $::env(PIN_LAYER_NS)
set gap $::env(PIN_EDGE_GAP)
set west_free [expr {$core_lx + $data_width + $keepout + $room + $gap}]
set east_free [expr {[lindex [lsort -real $column_x] 0] - $keepout - $room - $gap}]
set tag_x [expr {[lindex $column_x end] - $keepout - $room - $gap}]

set host_fields {host_req_valid host_req_ready host_req_write host_req_addr host_req_data
  host_req_mask host_rsp_valid host_rsp_ready host_rsp_data host_rsp_error}
place_row [ordered_pins $block $host_fields] north $west_free $east_free $pin_layer

# spine, clock and test pins under the south band
set spine_fields {clk rst_n chan_id test_mode scan_en scan_in scan_out bc_valid bc_kind
  bc_addr bc_data evt_valid evt_ready evt_kind evt_data key_pending flush_done
  bist_quiesced bist_fail}
set spine_pins [ordered_pins $block $spine_fields]
set pitch [expr {[[[ord::get_db_tech] findLayer $pin_layer] getPitch] / double($dbu)}]
set spine_end [expr {$core_lx + $gap + [llength $spine_pins] * 4 * $pitch}]
place_row $spine_pins south [expr {$core_lx + $gap}] $spine_end $pin_layer

set sched_fields {sched_req_valid sched_req_ready sched_req_write sched_req_addr
  sched_req_data sched_req_mask sched_rsp_valid sched_rsp_ready sched_rsp_data}
place_row [ordered_pins $block $sched_fields] south [expr {$spine_end + $gap}] $tag_x $pin_layer

set unplaced 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
      incr unplaced
    }
  }
}
if { $unplaced > 0 } {
  utl::error FLW 5 "$unplaced pins have no place"
}

source $::env(SCAN_SWAP_TCL)
