source [file join [file dirname $::env(SCAN_SWAP_TCL)] scan_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [find_net_by_path $block $::env(SCAN_ENABLE_NET)]

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# partitions west to east
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ime_channel" } {
    lappend partitions [list [inst_x $inst] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set chains $::env(SCAN_CHAINS)
set per_partition $::env(PARTITION_CHAINS)
if { [llength $partitions] * $per_partition != $chains } {
  utl::error FLW 40 "[llength $partitions] partitions with $per_partition chains each do not make $chains chains"
}
set west_edge [expr {[[$block getCoreArea] xMin] + round($::env(WEST_BLOCK_WIDTH) * $dbu)}]

# top flops by area and clock
set west {}
set bands {}
foreach inst [scan_flops $block $scan_enable] {
  if { [inst_x $inst] < $west_edge } {
    dict lappend west [clock_root $inst] $inst
  } else {
    lappend bands [list [inst_x $inst] $inst]
  }
}
set bands [lsort -integer -index 0 $bands]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

proc share { items chain chains } {
  set count [llength $items]
  return [lrange $items [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
}

set sample [[[lindex [scan_flops $block $scan_enable] 0] getMaster] getName]
set suffix [string range $sample [string first _ASAP7 $sample] end]
# each chain ends in the west block next to its scan_out pin, so that no partition output crosses the strip to a port
# both long hops leave or reach a run on reg_clk, because one core cycle is too short for 1.3 mm with a lockup on the way
# the west block's run on the bands' clock comes first, then half of its runs on other clocks, and the other half after the band run
set band_flop [lindex [lindex $bands 0] 1]
set band_clock [expr {$bands == {} ? "" : [clock_root $band_flop]}]
set roots [lsort [dict keys $west]]
set head_roots [lsearch -all -inline -exact $roots $band_clock]
set tail_roots [lsearch -all -inline -not -exact $roots $band_clock]
set west_runs {}
foreach root $roots {
  dict set west_runs $root [snake_order [dict get $west $root] $band]
}

proc ends_on_avoided { run } {
  set end [lindex [settle_chain_end $run $::env(SCAN_END_AVOID)] end]
  return [expr {$end != "" && [string match $::env(SCAN_END_AVOID) [$end getName]]}]
}

proc append_run { block suffix chain items_name previous_name latches_name run } {
  upvar $items_name items $previous_name previous $latches_name latches
  if { $run == {} } {
    return
  }
  # a run ends at a lockup latch or a port, and neither may hang on a synchronizer's first stage
  set run [settle_chain_end $run $::env(SCAN_END_AVOID)]
  if { $previous != "" } {
    # the latch takes the clock of the run that it follows, so it holds the old bit for half a period whichever clock comes later
    lappend items [lockup_latch $block $suffix $previous [lindex $run 0] "scan_lockup_${chain}_$latches"]
    incr latches
  }
  set items [concat $items $run]
  set previous [lindex $run end]
}

set reports {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set partition [lindex [lindex $partitions [expr {$chain / $per_partition}]] 1]
  set port [expr {$chain % $per_partition}]
  set latches 0

  # west block runs ahead of the partition
  set head_runs {}
  set tail_runs {}
  foreach root $head_roots {
    lappend head_runs [share [dict get $west_runs $root] $chain $chains]
  }
  foreach root $tail_roots {
    set run [share [dict get $west_runs $root] $chain $chains]
    set half [expr {[llength $run] / 2}]
    set head_part [lrange $run 0 [expr {$half - 1}]]
    set tail_part [lrange $run $half end]
    # a half of synchronizer stages alone would end on one at the partition's entry latch or at the chain's port.
    # Such a head half takes the tail's first other flop, since the hop to the partition must leave reg_clk
    # (chain 10 of runs top-eco-23 and top-eco-24), and such a tail half joins the head
    if { [ends_on_avoided $head_part] } {
      foreach inst $tail_part {
        if { ![string match $::env(SCAN_END_AVOID) [$inst getName]] } {
          lappend head_part $inst
          set tail_part [lsearch -all -inline -not -exact $tail_part $inst]
          break
        }
      }
    }
    if { [ends_on_avoided $tail_part] } {
      set head_part [concat $head_part $tail_part]
      set tail_part {}
    }
    lappend head_runs $head_part
    lappend tail_runs $tail_part
  }
  set head {}
  set previous ""
  foreach run $head_runs {
    append_run $block $suffix $chain head previous latches $run
  }
  set tail [connect_series $block $head [port_net $block "scan_in\[$chain\]"]]
  if { $previous != "" } {
    set entry [lockup_latch $block $suffix $previous $partition "scan_lockup_${chain}_$latches"]
    incr latches
    set tail [connect_series $block [list $entry] $tail]
    lappend head $entry
  }
  set scan_in [$partition findITerm "scan_in\[$port\]"]
  $scan_in disconnect
  $scan_in connect $tail

  # partition exit, the band run, then the rest of the west block's runs on other clocks
  # the netlist ties the partition's scan output to the port, so it gets a net of its own
  set scan_out [$partition findITerm "scan_out\[$port\]"]
  $scan_out disconnect
  $scan_out connect [odb::dbNet_create $block "channel_scan_out_$chain"]
  set run {}
  foreach item [share $bands $chain $chains] {
    lappend run [lindex $item 1]
  }
  set rest {}
  set first [lindex [concat $run {*}$tail_runs] 0]
  if { $first != "" } {
    # the partition has no CLK pin, and its chain runs on the bands' clock
    lappend rest [lockup_latch $block $suffix $band_flop $first "scan_lockup_${chain}_$latches"]
    incr latches
  }
  set previous ""
  append_run $block $suffix $chain rest previous latches $run
  foreach tail_run $tail_runs {
    append_run $block $suffix $chain rest previous latches $tail_run
  }
  set last [connect_series $block $rest [$scan_out getNet]]
  drive_port $block "scan_out\[$chain\]" $last

  set items [concat $head $rest]
  lappend reports $items
  set flops [expr {[llength $items] - $latches}]
  puts "scan chain $chain: $flops top flops, $latches lockup latches, [$partition getName] chain $port after [llength $head] of them"
}
foreach inst [$block getInsts] {
  if { [string match scan_lockup_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_connect
write_chain_report $::env(REPORTS_DIR)/scan_chains.rpt $reports
