# each station's tree is as deep as the tree builder made it, so its leaf net gains or loses delay buffers
# until its registers meet the west block's mean arrival; sourced after the tree is built, with the constraints read
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# mean arrival of the core clock's registers, by instance name
proc group_means {} {
  set sums [dict create]
  foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set group ""
    for { set station 0 } { $station < [llength $::clock_leaves] } { incr station } {
      if { [string first [format $::env(STATION_PREFIX) $station] $name] == 0 } {
        set group $station
      }
    }
    if { $group eq "" } {
      foreach prefix $::env(WEST_BLOCK_PREFIXES) {
        if { [string first $prefix $name] == 0 } {
          set group west
        }
      }
    }
    if { $group ne "" } {
      dict lappend sums $group [get_property $pin arrival_max_rise]
    }
  }
  set means [dict create]
  dict for {group values} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

estimate_parasitics -placement
set means [group_means]
if { ![dict exists $means west] } {
  utl::error FLW 61 "no west block registers on clk"
}
set target [dict get $means west]
set step [expr {[arrival clock_west_delay1/Y] - [arrival clock_west_delay1/A]}]
puts [format "station balance: west block mean %.1f, one %s %.1f" $target $::env(TRUNK_DELAY_BUFFER) $step]

for { set station 0 } { $station < [llength $::clock_leaves] } { incr station } {
  set leaf [lindex $::clock_leaves $station 1]
  set mean [dict get $means $station]
  set change [expr {round(($target - $mean) / $step)}]
  set driver [driver_of $leaf]
  if { ![regexp {^(.*)_(delay([0-9]+)|local)$} [$driver getName] -> prefix kind count] } {
    utl::error FLW 62 "leaf net [$leaf getName] is driven by [$driver getName]"
  }
  if { $count eq "" } {
    set count 0
  }
  puts [format "station %d: mean %.1f, %d delay buffers, change %+d" $station $mean $count $change]

  if { $change > 0 } {
    # new buffers between the last one and the tree
    set output [$driver findITerm Y]
    $output disconnect
    lassign [$driver getLocation] x y
    for { set index 1 } { $index <= $change } { incr index } {
      set name "${prefix}_delay[expr {$count + $index}]"
      set inst [odb::dbInst_create $block $delay_master $name]
      set input [odb::dbNet_create $block "${name}_in"]
      $input setSigType CLOCK
      if { $index == 1 } {
        $output connect $input
      } else {
        [[$block findInst "${prefix}_delay[expr {$count + $index - 1}]"] findITerm Y] connect $input
      }
      [$inst findITerm A] connect $input
      $inst setLocation [expr {$x + $index * 2 * $site_width}] $y
      $inst setPlacementStatus PLACED
      if { [$driver getGroup] != "NULL" } {
        [$driver getGroup] addInst $inst
      }
    }
    [$inst findITerm Y] connect $leaf
  } elseif { $change < 0 } {
    # the last buffers of the chain are taken out, down to the sibling at most
    set keep [expr {max(0, $count + $change)}]
    set new_driver [$block findInst [expr {$keep ? "${prefix}_delay$keep" : "${prefix}_local"}]]
    for { set index [expr {$keep + 1}] } { $index <= $count } { incr index } {
      set inst [$block findInst "${prefix}_delay$index"]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if { [llength [$input getITerms]] <= 1 && $input != $leaf } {
        foreach iterm [$input getITerms] {
          $iterm disconnect
        }
        odb::dbNet_destroy $input
      }
    }
    set output [$new_driver findITerm Y]
    $output disconnect
    $output connect $leaf
  }
}
global_connect
detailed_placement

estimate_parasitics -placement
dict for {group mean} [group_means] {
  puts [format "after balance: %s mean %.1f" $group $mean]
}
