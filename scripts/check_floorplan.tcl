read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set failures 0
set checks 0

proc um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc verdict { ok what } {
  incr ::checks
  if { $ok } {
    puts "pass: $what"
  } else {
    puts "FAIL: $what"
    incr ::failures
  }
}

# flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
while { [gets $config line] >= 0 } {
  if { [regexp {^export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    verdict 0 "setting $name present in the flow config"
    return ""
  }
  return [dict get $::settings $name]
}

set targets {
  ime_channel {width 171.5 height 112.3 util_min 40.0 util_max 60.0 max_layer M6 chains 2
    macros {fakeram_256x128 {1 MY} fakeregfile_128x64 {2 R0} fakeram7_64x28 {1 R0}}}
  ime_top {width 1473.3 height 125.3 util_min 75.0 util_max 90.0 max_layer M7 chains 16
    macros {ime_channel {8 R0}}}
}
if { ![dict exists $targets $level] } {
  utl::error FLW 60 "no targets for $level"
}
set target [dict get $targets $level]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
foreach side {width height} size [list [um [$die dx]] [um [$die dy]]] {
  set want [dict get $target $side]
  verdict [expr {abs($size - $want) <= 0.03 * $want}] \
    [format "die %s %.2f um within 3%% of %.0f um" $side $size $want]
}

# utilization
set used 0.0
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    lappend macros $inst
    set used [expr {$used + [um [$box dx]] * [um [$box dy]]}]
  } elseif { [$master isFiller] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  } else {
    set used [expr {$used + [um [$box dx]] * [um [$box dy]]}]
    if { [string match TAPCELL* [$master getName]] } {
      lappend taps $inst
    } else {
      lappend cells $inst
    }
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {$utilization >= [dict get $target util_min] && $utilization <= [dict get $target util_max]}] \
  [format "utilization %.1f%% within %.0f..%.0f%%" $utilization [dict get $target util_min] [dict get $target util_max]]

# macros
foreach {master want} [dict get $target macros] {
  lassign $want count orient
  set found 0
  set turned 0
  set loose 0
  foreach inst $macros {
    if { [[$inst getMaster] getName] == $master } {
      incr found
      if { [$inst getOrient] != $orient } {
        incr turned
      }
      if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
        incr loose
      }
    }
  }
  verdict [expr {$found == $count}] "$count $master placed ($found)"
  verdict [expr {$turned == 0}] "$master oriented $orient"
  verdict [expr {$loose == 0}] "$master fixed"
}

# keep-outs
set halo [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
set legal 1
foreach inst $cells {
  if { ![dict exists $row_ys [[$inst getBBox] yMin]] } {
    set legal 0
    break
  }
}
if { !$legal } {
  puts "note: cells are not legalized yet, so keep-outs and taps are judged on the rows"
}
proc overlaps { a lx ly ux uy } {
  return [expr {[$a xMax] > $lx && [$a xMin] < $ux && [$a yMax] > $ly && [$a yMin] < $uy}]
}
set row_intruders 0
set cell_intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set lx [expr {[$box xMin] - $halo + 1}]
  set ly [expr {[$box yMin] - $halo_y + 1}]
  set ux [expr {[$box xMax] + $halo - 1}]
  set uy [expr {[$box yMax] + $halo_y - 1}]
  foreach row [$block getRows] {
    if { [overlaps [$row getBBox] $lx $ly $ux $uy] } {
      incr row_intruders
    }
  }
  if { $legal } {
    foreach inst [concat $cells $taps] {
      if { [overlaps [$inst getBBox] $lx $ly $ux $uy] } {
        incr cell_intruders
      }
    }
  }
}
verdict [expr {$row_intruders == 0}] "no row within [um $halo] x [um $halo_y] um of a macro ($row_intruders)"
if { $legal } {
  verdict [expr {$cell_intruders == 0}] "no cell within [um $halo] x [um $halo_y] um of a macro ($cell_intruders)"
}

# room for hold buffers at the macro pin edges
if { $level == "ime_channel" } {
  set bare 0
  foreach macro $macros {
    set box [$macro getBBox]
    set edge [expr {[$macro getOrient] == "MY" ? [$box xMax] : [$box xMin]}]
    set found 0
    foreach blockage [$block getBlockages] {
      set room [$blockage getBBox]
      set near [expr {[$macro getOrient] == "MY" ? [$room xMin] - $edge : $edge - [$room xMax]}]
      if { [$blockage isSoft] && $near >= 0 && $near <= $halo + $dbu && [$room yMin] <= [$box yMin] && [$room yMax] >= [$box yMax] } {
        set found 1
      }
    }
    if { !$found } {
      incr bare
    }
  }
  verdict [expr {$bare == 0}] "soft blockage along every macro pin edge ($bare without)"
}

# macro sides
proc flush { a b } {
  return [expr {abs($a - $b) <= 2.16}]
}
if { $level == "ime_channel" } {
  foreach inst $macros {
    set box [$inst getBBox]
    set name [[$inst getMaster] getName]
    if { $name == "fakeram_256x128" } {
      verdict [expr {[flush [um [$box xMin]] [um [$core xMin]]] && [flush [um [$box yMax]] [um [$core yMax]]]}] \
        "$name in the north-west corner"
    } else {
      verdict [flush [um [$box xMax]] [um [$core xMax]]] "$name [$inst getName] on the east edge"
    }
    verdict [expr {[$box yMin] % round(0.048 * $dbu) == 0}] "[$inst getName] pins on the M4 tracks"
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        break
      }
    }
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if { [$inst getOrient] == "MY" } {
      set centre [expr {[$master getWidth] - $centre}]
    }
    set tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    verdict [expr {([$box xMin] + $centre - [lindex $tracks 0]) % $pitch == 0}] "[$inst getName] pins on the M5 tracks"
  }
} else {
  set previous ""
  set gaps {}
  foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $macros] {
    set box [$inst getBBox]
    if { $previous != "" } {
      lappend gaps [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    } else {
      verdict [expr {[um [expr {[$box xMin] - [$core xMin]}]] >= [setting WEST_BLOCK_WIDTH]}] \
        "west block at least [setting WEST_BLOCK_WIDTH] um wide"
    }
    set south [um [expr {[$box yMin] - [$core yMin]}]]
    set north [um [expr {[$core yMax] - [$box yMax]}]]
    verdict [expr {$south >= 5.9 && $north >= 5.9}] [format "bands of %.2f and %.2f um around [$inst getName]" $south $north]
    set previous $inst
  }
  verdict [expr {[tcl::mathfunc::min {*}$gaps] >= [setting PARTITION_GAP]}] \
    "channels between partitions at least [setting PARTITION_GAP] um"
}

# pins
proc field_of { name } {
  regsub {\[\d+\]$} $name "" field
  return $field
}
proc bit_of { name } {
  if { [regexp {\[(\d+)\]$} $name -> bit] } {
    return $bit
  }
  return 0
}
proc pin_box { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return "NULL"
}
proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# nets reached through repeaters, nearest first
proc repeater_fanout { net depth { direction both } } {
  set seen [list $net]
  set frontier [list $net]
  for { set level 0 } { $level < $depth } { incr level } {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if { ![is_repeater $inst] } {
          continue
        }
        if { ($direction == "forward" && ![$iterm isInputSignal]) ||
             ($direction == "backward" && ![$iterm isOutputSignal]) } {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if { $other_net != "NULL" && [$other getSigType] ni {POWER GROUND} && [lsearch -exact $seen $other_net] < 0 } {
            lappend seen $other_net
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  return $seen
}

proc repeater_root { net } {
  return [lindex [repeater_fanout $net 400 backward] end]
}

proc channel_over { bterm } {
  foreach net [repeater_fanout [$bterm getNet] 64] {
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] == "ime_channel" } {
        return [$iterm getInst]
      }
    }
  }
  return "NULL"
}

set max_layer [dict get $target max_layer]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set wrong_side {}
set high_pins {}
set fields {}
set west_limit [expr {[$core xMin] + round(30.0 * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if { $box == "NULL" } {
    lappend wrong_side $name
    continue
  }
  set layer [$box getTechLayer]
  if { [$bterm getSigType] in {POWER GROUND} } {
    if { $level == "ime_channel" && [$layer getName] != "M6" } {
      lappend high_pins $name
    }
    continue
  }
  if { [$layer getRoutingLevel] > $max_level } {
    lappend high_pins $name
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set north [expr {[$box yMax] >= [$die yMax]}]
  set south [expr {[$box yMin] <= [$die yMin]}]
  set west [expr {[$box xMin] <= [$die xMin]}]
  if { [string match host_* $name] } {
    set ok $north
  } elseif { [string match sched_* $name] } {
    set ok $south
  } elseif { $level == "ime_channel" } {
    set ok [expr {$south && $x < $west_limit}]
  } else {
    set ok $west
  }
  if { $level == "ime_top" && $ok && ([string match host_* $name] || [string match sched_* $name]) } {
    set over [channel_over $bterm]
    set ok [expr {$over != "NULL" && $x >= [[$over getBBox] xMin] && $x <= [[$over getBBox] xMax]}]
  }
  if { !$ok } {
    lappend wrong_side $name
  }
  dict lappend fields [field_of $name] [list [bit_of $name] [expr {$west ? $y : $x}]]
}
verdict [expr {[llength $wrong_side] == 0}] "pins on their edges ([llength $wrong_side] off, e.g. [lrange $wrong_side 0 2])"
verdict [expr {[llength $high_pins] == 0}] "pin layers: signals up to $max_layer, supplies as planned ([lrange $high_pins 0 2])"
set disordered {}
dict for {field members} $fields {
  set members [lsort -integer -index 0 $members]
  for { set index 1 } { $index < [llength $members] } { incr index } {
    if { [lindex $members $index 1] <= [lindex $members [expr {$index - 1}] 1] } {
      lappend disordered $field
      break
    }
  }
}
if { $level == "ime_top" } {
  # top fields are eight channel fields side by side, each ascending
  set disordered [lsearch -all -inline -not -glob $disordered {[hs][oc]*}]
  foreach field [dict keys $fields] {
    if { [string match host_* $field] || [string match sched_* $field] } {
      set members [lsort -integer -index 0 [dict get $fields $field]]
      set width [expr {[llength $members] / 8}]
      for { set index 1 } { $index < [llength $members] } { incr index } {
        if { $index % $width != 0 && [lindex $members $index 1] <= [lindex $members [expr {$index - 1}] 1] } {
          lappend disordered $field
          break
        }
      }
    }
  }
}
verdict [expr {[llength $disordered] == 0}] "bits ascending within each field ([lrange $disordered 0 2])"

# routing layers
verdict [expr {[setting MIN_ROUTING_LAYER] == "M2" && [setting MAX_ROUTING_LAYER] == $max_layer}] \
  "routing layers M2 to $max_layer in the flow settings"
set grid_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" } {
        dict set grid_layers [$layer getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
if { $level == "ime_channel" } {
  verdict [expr {[lsearch -regexp $grid_layers {^M[789]$}] < 0 && [lsearch $grid_layers M6] >= 0}] \
    "partition grid ends in M6 ($grid_layers)"
} else {
  verdict [expr {[lsearch $grid_layers M8] >= 0 && [lsearch $grid_layers M9] >= 0 && [lsearch $grid_layers M7] >= 0}] \
    "top grid has M7 straps and the M8 and M9 mesh ($grid_layers)"
}

# a tap in the same row or the row that shares the well counts
set tap_rows {}
foreach tap $taps {
  lassign [$tap getLocation] x y
  dict lappend tap_rows $y [expr {$x + [[$tap getBBox] dx] / 2}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set limit [expr {30.0 * $dbu}]
proc worst_gap { start end xs } {
  if { $xs == {} } {
    return [expr {$end - $start}]
  }
  set xs [lsort -integer $xs]
  set worst [expr {max([lindex $xs 0] - $start, $end - [lindex $xs end])}]
  for { set index 1 } { $index < [llength $xs] } { incr index } {
    set worst [expr {max($worst, ([lindex $xs $index] - [lindex $xs [expr {$index - 1}]]) / 2.0)}]
  }
  return $worst
}
proc taps_near { tap_rows y lx ux } {
  set found {}
  if { [dict exists $tap_rows $y] } {
    foreach x [dict get $tap_rows $y] {
      if { $x >= $lx - 30000 && $x <= $ux + 30000 } {
        lappend found $x
      }
    }
  }
  return $found
}
set far_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set own [taps_near $tap_rows $y [$box xMin] [$box xMax]]
  set above [concat $own [taps_near $tap_rows [expr {$y + $row_height}] [$box xMin] [$box xMax]]]
  set below [concat $own [taps_near $tap_rows [expr {$y - $row_height}] [$box xMin] [$box xMax]]]
  if { [worst_gap [$box xMin] [$box xMax] $above] > $limit || [worst_gap [$box xMin] [$box xMax] $below] > $limit } {
    incr far_rows
  }
}
verdict [expr {$far_rows == 0}] "every row within 30 um of a tap along both wells ($far_rows rows beyond)"

# scan chains
proc find_net { path } {
  set block [ord::get_db_block]
  foreach name [list $path [string map {/ \\/} $path] [string map {/ .} $path] [string map {/ _} $path]] {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      return $net
    }
  }
  return "NULL"
}
# clock root
proc clock_net { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return ""
  }
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 400 } { incr depth } {
    set net [repeater_root $net]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match ICG* [[$driver getMaster] getName]] } {
      return [$net getName]
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return [$net getName]
}

set enable [find_net [setting SCAN_ENABLE_NET]]
verdict [expr {$enable != "NULL"}] "scan enable net [setting SCAN_ENABLE_NET] exists"
set scan_flops {}
set stray_enable 0
foreach inst $cells {
  if { [$inst findITerm SI] != "NULL" && [$inst findITerm SE] != "NULL" } {
    set se_net [[$inst findITerm SE] getNet]
    if { $se_net == "NULL" || [repeater_root $se_net] != $enable } {
      incr stray_enable
    }
    dict set scan_flops [$inst getName] 0
  }
  if { [regexp {^DFF[HL]Q} [[$inst getMaster] getName]] && [clock_net $inst] in [setting SCAN_CLOCKS] } {
    dict set scan_flops [$inst getName] unswapped
  }
}
verdict [expr {$stray_enable == 0}] "every scan flop shifts on [setting SCAN_ENABLE_NET] ($stray_enable others)"
set unswapped [llength [lsearch -all [dict values $scan_flops] unswapped]]
verdict [expr {$unswapped == 0}] "every plain flop on a shift clock swapped ($unswapped left)"

set west_edge 1e12
if { $level == "ime_top" } {
  set west_edge [expr {[$core xMin] + round([setting WEST_BLOCK_WIDTH] * $dbu)}]
}
set chains [dict get $target chains]
set lengths {}
set broken {}
set missing_lockups 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm == "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set previous_clock ""
  set previous_kind ""
  set previous_region ""
  set ended ""
  set steps 0
  while { $net != "NULL" && $steps < 100000 } {
    incr steps
    set next "NULL"
    foreach reached [repeater_fanout $net 64 forward] {
      foreach bterm [$reached getBTerms] {
        if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
          set ended [$bterm getName]
        }
      }
      foreach iterm [$reached getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if { $pin == "SI" } {
          set clock [clock_net $inst]
          set region [expr {[lindex [$inst getLocation] 0] < $west_edge ? "west" : "band"}]
          if { $previous_kind == "flop" && ($clock != $previous_clock || $region != $previous_region) } {
            incr missing_lockups
          }
          set previous_region $region
          dict set scan_flops [$inst getName] [expr {[dict get $scan_flops [$inst getName]] + 1}]
          incr length
          set previous_clock $clock
          set previous_kind flop
          set next [[$inst findITerm QN] getNet]
        } elseif { $pin == "D" && [string match DLL* $master] } {
          set previous_kind latch
          set next [[$inst findITerm Q] getNet]
        } elseif { $master == "ime_channel" && [string match scan_in* $pin] } {
          if { $previous_kind != "latch" } {
            incr missing_lockups
          }
          set previous_kind partition
          set next [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
        }
        if { $next != "NULL" } {
          break
        }
      }
      if { $next != "NULL" || $ended != "" } {
        break
      }
    }
    if { $ended != "" } {
      break
    }
    set net $next
  }
  if { $ended != "scan_out\[$chain\]" } {
    lappend broken $chain
  }
  lappend lengths $length
}
verdict [expr {[llength $broken] == 0}] "$chains chains run from scan_in to scan_out (broken: $broken)"
set orphans 0
dict for {name count} $scan_flops {
  if { $count != 1 } {
    incr orphans
  }
}
verdict [expr {$orphans == 0}] "every scan flop on exactly one chain ($orphans not)"
verdict [expr {$missing_lockups == 0}] "lockup latch at every clock change, band entry and partition entry ($missing_lockups missing)"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set partition_length 0
if { $level == "ime_top" && [info exists ::env(CHECK_PARTITION_CHAIN)] } {
  set partition_length $::env(CHECK_PARTITION_CHAIN)
}
set spread [expr {100.0 * ($longest - $shortest) / max(1, $longest + $partition_length)}]
verdict [expr {$spread <= 2.0}] [format "chain lengths %d..%d (plus %d in the partition) within 2%% (%.2f%%)" \
  $shortest $longest $partition_length $spread]

puts "check_floorplan $level: $checks checks, $failures failed"
if { $failures > 0 } {
  exit 1
}
