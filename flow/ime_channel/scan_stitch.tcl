source [file join [file dirname $::env(SCAN_SWAP_TCL)] scan_common.tcl]
set block [ord::get_db_block]
set scan_enable [find_net_by_path $block $::env(SCAN_ENABLE_NET)]

# first placement to stitch by
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set flops [scan_flops $block $scan_enable]
set count [llength $flops]
set chains $::env(SCAN_CHAINS)
if { $count < $chains } {
  utl::error FLW 22 "only $count scan flops"
}

# equal shares from west to east
set by_x {}
foreach inst $flops {
  lappend by_x [list [inst_x $inst] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set suffix [string range [[[lindex $flops 0] getMaster] getName] [string first _ASAP7 [[[lindex $flops 0] getMaster] getName]] end]
set reports {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set share {}
  foreach item [lrange $by_x $first $last] {
    lappend share [lindex $item 1]
  }

  # one run for each clock
  set domains {}
  foreach inst $share {
    dict lappend domains [clock_root $inst] $inst
  }
  set items {}
  set previous ""
  foreach root [lsort [dict keys $domains]] {
    set run [snake_order [dict get $domains $root] $band]
    if { $previous != "" } {
      lappend items [lockup_latch $block $suffix $previous [lindex $run 0] "scan_lockup_${chain}_[llength $items]"]
    }
    set items [concat $items $run]
    set previous [lindex $run end]
  }
  set items [settle_chain_end $items $::env(SCAN_END_AVOID)]

  set tail [connect_series $block $items [port_net $block "scan_in\[$chain\]"]]
  drive_port $block "scan_out\[$chain\]" $tail
  lappend reports $items
  puts "scan chain $chain: [llength $items] elements, [expr {[dict size $domains] - 1}] lockup latches"
}
foreach inst [$block getInsts] {
  if { [string match scan_lockup_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_connect
write_chain_report $::env(REPORTS_DIR)/scan_chains.rpt $reports
