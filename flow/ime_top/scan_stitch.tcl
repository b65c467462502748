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
# the west block's run on the bands' clock goes last, next to the bands
set band_clock [expr {$bands == {} ? "" : [clock_root [lindex [lindex $bands 0] 1]]}]
set roots [lsort [dict keys $west]]
if { [lsearch -exact $roots $band_clock] >= 0 } {
  set roots [concat [lsearch -all -inline -not -exact $roots $band_clock] [list $band_clock]]
}
set west_runs {}
foreach root $roots {
  dict set west_runs $root [snake_order [dict get $west $root] $band]
}

set reports {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set partition [lindex [lindex $partitions [expr {$chain / $per_partition}]] 1]
  set port [expr {$chain % $per_partition}]
  set items {}
  set previous ""
  set latches 0

  # west block runs, then the band run
  foreach root [dict keys $west_runs] {
    set run [share [dict get $west_runs $root] $chain $chains]
    if { $run == {} } {
      continue
    }
    if { $previous != "" } {
      lappend items [lockup_latch $block $suffix $previous [lindex $run 0] "scan_lockup_${chain}_$latches"]
      incr latches
    }
    set items [concat $items $run]
    set previous [lindex $run end]
  }
  set run {}
  foreach item [share $bands $chain $chains] {
    lappend run [lindex $item 1]
  }
  if { $run != {} } {
    if { $previous != "" } {
      lappend items [lockup_latch $block $suffix $previous [lindex $run 0] "scan_lockup_${chain}_$latches"]
      incr latches
    }
    set items [concat $items $run]
    set previous [lindex $run end]
  }

  # partition entry
  set tail [connect_series $block $items [port_net $block "scan_in\[$chain\]"]]
  if { $previous != "" } {
    set entry [lockup_latch $block $suffix $previous $partition "scan_lockup_${chain}_$latches"]
    incr latches
    set tail [connect_series $block [list $entry] $tail]
    lappend items $entry
  }
  set scan_in [$partition findITerm "scan_in\[$port\]"]
  $scan_in disconnect
  $scan_in connect $tail
  set scan_out [$partition findITerm "scan_out\[$port\]"]
  if { [$scan_out getNet] == "NULL" } {
    $scan_out connect [odb::dbNet_create $block "channel_scan_out_$chain"]
  }
  drive_port $block "scan_out\[$chain\]" [$scan_out getNet]
  lappend reports $items
  set flops [expr {[llength $items] - $latches}]
  puts "scan chain $chain: $flops top flops, $latches lockup latches, then [$partition getName] chain $port"
}
foreach inst [$block getInsts] {
  if { [string match scan_lockup_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_connect
write_chain_report $::env(REPORTS_DIR)/scan_chains.rpt $reports
