# each station's tree is as deep as the tree builder made it, so its leaf net gains or loses delay buffers
# until its registers meet the west block's mean arrival; sourced after the tree is built, with the constraints read.
# The tree step sources it on placement estimates; the ECO sources it again on sign-off's extracted parasitics,
# since on that extraction the stations balanced on estimates lay 26 ps before to 6 ps after the west block's mean
# (run top-eco-12; station 5 was 20 ps early in top-eco-11).
# The count of delay buffers is rounded up, so that a station ends no earlier than the west block, and the chain's
# buffers then take, last first, the threshold voltage (TRUNK_TRIM_BUFFERS) that comes nearest the mean, until
# the station is within 1 ps of it. On extracted parasitics, the trunk's repeaters are first trimmed by threshold
# flavour so that the partitions' pins meet, and early scan lockup latches of the core clock and of reg_clk are
# lifted with delay buffers of their own at the end.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# leaf nets whose driver changed while the driver stayed in place: the ECO reroutes them
set ::balance_rerouted {}
# the tree step measures on placement estimates; the ECO keeps the extracted parasitics that it read
if { ![info exists ::balance_on_estimates] } {
  set ::balance_on_estimates 1
}

proc arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc station_of { name } {
  for { set station 0 } { $station < [llength $::env(TRUNK_STATION_DELAYS)] } { incr station } {
    if { [string first [format $::env(STATION_PREFIX) $station] $name] == 0 } {
      return $station
    }
  }
  return ""
}

# the core clock's edge-triggered register pins by group (a station's index, or west), by instance name;
# the tree's registers stay the same while the chains change, so the grouping is made once
proc group_pins {} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set group [station_of $name]
    if { $group eq "" } {
      foreach prefix $::env(WEST_BLOCK_PREFIXES) {
        if { [string first $prefix $name] == 0 } {
          set group west
        }
      }
    }
    if { $group ne "" } {
      dict lappend groups $group $pin
    }
  }
  return $groups
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc group_means {} {
  set means [dict create]
  dict for {group pins} $::balance_groups {
    dict set means $group [mean_arrival $pins]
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

# the leaf of each station from its registers' clock pins, back through the tree to the end of its delay chain,
# where the trunk step's list is not at hand
proc find_station_leaves { block } {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    # the database keeps the escapes of bus indices in a flattened name
    set station [station_of [string map {\\ ""} [$inst getName]]]
    if { $station eq "" || [dict exists $leaves $station] || [$inst findITerm CLK] == "NULL" } {
      continue
    }
    if { ![[$inst getMaster] isSequential] || [string match scan_lockup_* [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    for { set hop 0 } { $hop < 16 && $net != "NULL" } { incr hop } {
      set driver [driver_of $net]
      if { $driver == "NULL" } {
        break
      }
      if { [regexp {^clock_trunk[we]*_(delay[0-9]+|local)$} [$driver getName]] } {
        dict set leaves $station [list [lindex [$driver getLocation] 0] $net]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set list {}
  for { set station 0 } { $station < [llength $::env(TRUNK_STATION_DELAYS)] } { incr station } {
    if { ![dict exists $leaves $station] } {
      utl::error FLW 63 "no delay chain found above the registers of station $station"
    }
    lappend list [dict get $leaves $station]
  }
  return $list
}

# a new clock net, whose name must be free
proc clock_net { block name } {
  set net [odb::dbNet_create $block $name]
  if { $net == "NULL" } {
    utl::error FLW 66 "a net $name is already there"
  }
  $net setSigType CLOCK
  return $net
}

# delay buffers in series, one for each name, from the net input to the net output (a new net when output is
# NULL), placed dx apart from (x, y) and joined to the group given; the nets between them are named after the
# buffer that drives each. Serves the stations' chains and the lockup latches' buffers alike.
proc delay_chain { block master names input output x y dx group } {
  set net $input
  set index 0
  foreach name $names {
    incr index
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net
    if { $index < [llength $names] || $output == "NULL" } {
      set net [clock_net $block "${name}_out"]
    } else {
      set net $output
    }
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$x + $index * $dx}] $y
    $inst setPlacementStatus PLACED
    if { $group != "NULL" } {
      $group addInst $inst
    }
  }
  return $net
}

# count delay buffers in series ahead of one instance's clock pin, placed leftward from the instance, named after
# it; a hold against repair is lifted while the pin moves. Serves registers that share a leaf with a lockup latch
# and the lockup latches themselves.
proc lift_clock_pin { block master iterm count site_width } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net [$iterm getNet]
  $iterm disconnect
  lappend ::balance_rerouted $net
  set names {}
  for { set index 1 } { $index <= $count } { incr index } {
    lappend names "[$inst getName]_clk_delay$index"
  }
  lassign [$inst getLocation] x y
  $iterm connect [delay_chain $block $master $names $net NULL $x $y [expr {-2 * $site_width}] NULL]
  $inst setDoNotTouch $held
}

if { ![info exists ::clock_leaves] } {
  set ::clock_leaves [find_station_leaves $block]
}

if { $::balance_on_estimates } {
  estimate_parasitics -placement
}

# On extracted parasitics the trunk's west half is slower than its east half: the band west of the balance point
# carries the entry, the west branch and the west block's wires to every partition; its first trunk nets carry about
# 0.006 pF of coupling where the east half's carry 0.004 pF (trial top-entry-1), and channels 0 and 1 reached their
# pins 22 ps after channel 7 at SS (run top-eco-13). On extracted parasitics only, at each split of the trunk from the
# root down, the run of the half whose partition pins arrive later on average has its repeaters, last first, take the
# threshold flavour (TRUNK_TRIM_REPEATERS) that brings that half's mean nearest the other's, until within 1 ps. The stations
# are balanced after it, since their leaves hang on the trunk.
# the masters named in a list of the environment, which must all be in the libraries
proc masters_of { variable code } {
  set masters {}
  foreach name $::env($variable) {
    set master [[ord::get_db] findMaster $name]
    if { $master == "NULL" } {
      utl::error FLW $code "no master $name in $variable"
    }
    lappend masters $master
  }
  return $masters
}

# gives the instance each master in turn, slowest first, and keeps the one whose error (the command measure
# returns it) is least, a later master only where it gains more than 0.05 ps; returns that error
proc best_flavour { inst masters measure } {
  set best ""
  foreach master $masters {
    $inst swapMaster $master
    set error [{*}$measure]
    if { $best eq "" || $error < [lindex $best 0] - 0.05 } {
      set best [list $error $master]
    }
  }
  $inst swapMaster [lindex $best 1]
  return [lindex $best 0]
}

proc means_apart { pins other_pins } {
  return [expr {abs([mean_arrival $pins] - [mean_arrival $other_pins])}]
}

proc station_error { station target } {
  return [expr {abs([mean_arrival [dict get $::balance_groups $station]] - $target)}]
}

proc trunk_pin_groups { block } {
  set pins [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "ime_channel" } {
      continue
    }
    set driver [driver_of [[$inst findITerm clk] getNet]]
    if { $driver == "NULL" || ![regexp {^(clock_trunk[we]*)_[0-9]+$} [$driver getName] -> leaf] } {
      utl::error FLW 67 "the clock pin of [$inst getName] is not driven by a trunk repeater"
    }
    dict lappend pins $leaf [get_pins "[$inst getName]/clk"]
  }
  return $pins
}

proc pins_below { pins node } {
  set below {}
  dict for {leaf list} $pins {
    if { [string first $node $leaf] == 0 } {
      lappend below {*}$list
    }
  }
  return $below
}

proc trim_trunk { block pins node masters } {
  set west "${node}w"
  set east "${node}e"
  if { [$block findInst "${west}_1"] == "NULL" || [$block findInst "${east}_1"] == "NULL" } {
    return
  }
  set west_pins [pins_below $pins $west]
  set east_pins [pins_below $pins $east]
  set west_mean [mean_arrival $west_pins]
  set east_mean [mean_arrival $east_pins]
  if { $west_mean > $east_mean } {
    lassign [list $west $west_pins $east_pins] slow slow_pins fast_pins
  } else {
    lassign [list $east $east_pins $west_pins] slow slow_pins fast_pins
  }
  set run {}
  for { set index 1 } { [$block findInst "${slow}_$index"] != "NULL" } { incr index } {
    set run [linsert $run 0 [$block findInst "${slow}_$index"]]
  }
  set error [expr {abs($west_mean - $east_mean)}]
  set swapped 0
  foreach inst $run {
    if { $error < 1.0 } {
      break
    }
    set error [best_flavour $inst $masters [list means_apart $slow_pins $fast_pins]]
    if { [[$inst getMaster] getName] ne [[lindex $masters 0] getName] } {
      incr swapped
    }
  }
  puts [format "trunk split %s: west mean %.1f, east mean %.1f, %s trimmed, %d repeaters swapped, %.1f apart after" \
    $node $west_mean $east_mean $slow $swapped $error]
  trim_trunk $block $pins $west $masters
  trim_trunk $block $pins $east $masters
}

if { !$::balance_on_estimates } {
  set repeater_masters [masters_of TRUNK_TRIM_REPEATERS 68]
  set trunk_pins [trunk_pin_groups $block]
  trim_trunk $block $trunk_pins clock_trunk $repeater_masters
  dict for {leaf list} $trunk_pins {
    foreach pin $list {
      puts [format "partition pin %s: %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}

set ::balance_groups [group_pins]
set means [group_means]
if { ![dict exists $means west] } {
  utl::error FLW 61 "no west block registers on clk"
}
set target [dict get $means west]
set step [expr {[arrival clock_west_delay1/Y] - [arrival clock_west_delay1/A]}]
puts [format "station balance: west block mean %.1f, one %s %.1f" $target $::env(TRUNK_DELAY_BUFFER) $step]

set chains {}
for { set station 0 } { $station < [llength $::clock_leaves] } { incr station } {
  set leaf [lindex $::clock_leaves $station 1]
  set mean [dict get $means $station]
  set change [expr {int(ceil(($target - $mean) / $step - 0.05))}]
  set driver [driver_of $leaf]
  if { ![regexp {^(.*)_(delay([0-9]+)|local)$} [$driver getName] -> prefix kind count] } {
    utl::error FLW 62 "leaf net [$leaf getName] is driven by [$driver getName]"
  }
  if { $count eq "" } {
    set count 0
  }
  puts [format "station %d: mean %.1f, %d delay buffers, change %+d" $station $mean $count $change]

  if { $change > 0 } {
    # new buffers between the last one and the tree, which keeps the leaf net
    set output [$driver findITerm Y]
    $output disconnect
    set names {}
    for { set index 1 } { $index <= $change } { incr index } {
      lappend names "${prefix}_delay[expr {$count + $index}]"
    }
    set feed [clock_net $block "[$driver getName]_out"]
    $output connect $feed
    lassign [$driver getLocation] x y
    delay_chain $block $delay_master $names $feed $leaf $x $y [expr {2 * $site_width}] [$driver getGroup]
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
    lappend ::balance_rerouted $leaf
  }
  lappend chains [list $station $prefix [expr {max(0, $count + $change)}]]
}

# each chain's buffers, last first, take the flavour that brings the station nearest the west block's mean
set trim_masters [masters_of TRUNK_TRIM_BUFFERS 64]
foreach chain $chains {
  lassign $chain station prefix count
  for { set index $count } { $index > 0 } { incr index -1 } {
    set inst [$block findInst "${prefix}_delay$index"]
    if { [best_flavour $inst $trim_masters [list station_error $station $target]] < 1.0 } {
      break
    }
  }
}
# With its lockup latches only at the partition entries, reg_clk's tree reached them 165 ps after its earliest
# register at SS on extracted parasitics, and the west block's registers lay 1.1 ns into the tree (run top-eco-22).
# On extracted parasitics only, the registers' leaves that are later than REG_CLK_LIFT_LEAD ps before the latest
# latch are left,
# and every other leaf gets delay buffers after its driver, as many as bring its mean nearest that point; a register
# that shares its leaf with a latch gets them ahead of its own clock pin.
if { !$::balance_on_estimates } {
  set latest_latch ""
  foreach pin [all_registers -clock_pins -clock reg_clk -level_sensitive] {
    if { [string match scan_lockup_* [get_full_name [get_cells -of_objects $pin]]] } {
      set arrival [get_property $pin arrival_max_rise]
      if { $latest_latch == "" || $arrival > $latest_latch } {
        set latest_latch $arrival
      }
    }
  }
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -clock reg_clk -edge_triggered] {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
    dict lappend leaves [[$iterm getNet] getName] [list $iterm $pin]
  }
  set lifted_leaves 0
  set lifted_pins 0
  if { $latest_latch != "" } {
    set register_target [expr {$latest_latch - $::env(REG_CLK_LIFT_LEAD)}]
    puts [format "reg_clk registers: latest lockup latch %.1f, target %.1f" $latest_latch $register_target]
    dict for {name members} $leaves {
      set net [$block findNet $name]
      set shared 0
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [string match scan_lockup_* [[$iterm getInst] getName]] } {
          set shared 1
        }
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      set pins {}
      foreach member $members {
        lappend pins [lindex $member 1]
      }
      set count [expr {int(round(($register_target - [mean_arrival $pins]) / $step))}]
      if { $count <= 0 } {
        continue
      }
      if { !$shared && $driver != "NULL" } {
        set names {}
        for { set index 1 } { $index <= $count } { incr index } {
          lappend names "${name}_lift$index"
        }
        set feed [clock_net $block "${name}_lift_in"]
        $driver disconnect
        $driver connect $feed
        lappend ::balance_rerouted $net
        lassign [[$driver getInst] getLocation] x y
        delay_chain $block $delay_master $names $feed $net $x $y [expr {2 * $site_width}] NULL
        puts [format "reg_clk leaf %s: %d delay buffers after its driver" $name $count]
        incr lifted_leaves
      } else {
        foreach member $members {
          set own [expr {int(round(($register_target - [get_property [lindex $member 1] arrival_max_rise]) / $step))}]
          if { $own <= 0 } {
            continue
          }
          lift_clock_pin $block $delay_master [lindex $member 0] $own $site_width
          incr lifted_pins
        }
      }
    }
  }
  puts "reg_clk leaves given delay buffers: $lifted_leaves, registers given their own: $lifted_pins"
}

# a scan lockup latch on a station's tree can sit on a lightly loaded leaf: on extracted parasitics one read 21 ps
# before its station's mean, the earliest core clock pin of the hierarchy (run top-eco-12). The reg_clk tree's
# lockup latches spread from 82 ps before its registers' mean to 40 ps after it at SS, 124 ps in all, the figure
# clock_skew_ns of run top-signoff-5. On extracted parasitics only, each lockup latch that is early by more than
# half a delay buffer gets delay buffers of its own ahead of its clock pin, as many as bring it nearest its
# clock's mean: the west block's for the core clock, that of reg_clk's edge-triggered registers for reg_clk.
if { !$::balance_on_estimates } {
  set reg_pins [all_registers -clock_pins -clock reg_clk -edge_triggered]
  if { [llength $reg_pins] == 0 } {
    utl::error FLW 65 "no edge-triggered registers on reg_clk"
  }
  set lifted 0
  foreach {clock clock_target} [list clk $target reg_clk [mean_arrival $reg_pins]] {
    puts [format "lockup latches of %s: target %.1f" $clock $clock_target]
    foreach pin [all_registers -clock_pins -clock $clock -level_sensitive] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if { ![string match scan_lockup_* $name] } {
        continue
      }
      set count [expr {int(round(($clock_target - [get_property $pin arrival_max_rise]) / $step))}]
      if { $count <= 0 } {
        continue
      }
      # the lockup latches are held against repair, which lift_clock_pin lifts while their clock pins move
      lift_clock_pin $block $delay_master [[$block findInst $name] findITerm CLK] $count $site_width
      puts [format "lockup %s (%s): %d delay buffers ahead of its clock pin" $name $clock $count]
      incr lifted
    }
  }
  puts "lockup latches given delay buffers: $lifted"
}

global_connect
detailed_placement

if { $::balance_on_estimates } {
  estimate_parasitics -placement
}
dict for {group mean} [group_means] {
  puts [format "after balance: %s mean %.1f" $group $mean]
}
