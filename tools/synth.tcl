# run from the project root, where the SDC finds its common file

lassign $argv level out
set sources [lrange $argv 2 end]
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 4

# libraries and their layouts: standard cells by threshold, RVT first so it sets the units, then the macros
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "ime_top"} {
  if {[info exists ::env(CHANNEL_LEF)] && $::env(CHANNEL_LEF) ne ""} {
    read_lef $::env(CHANNEL_LEF)
  }
  if {[info exists ::env(CHANNEL_LIB)] && $::env(CHANNEL_LIB) ne ""} {
    read_liberty $::env(CHANNEL_LIB)
  }
}

# cells that scan insertion can't swap, and the platform's own exclusions
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# sources
if {$level eq "ime_top"} {
  read_rtl -top ime_top -blackbox ime_channel {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# registers stay as written, so the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff constraints/$level/flow.sdc

# the flow hangs the scan flops' enable on this unit's output, which nothing reads before scan insertion
set_dont_touch [get_cells u_scan_clear]
# the reset synchronizers keep their bypass cell as written, without a consensus term from the pin to the resets
set reset_syncs [get_cells -hierarchical *reset_sync]
puts "reset synchronizers kept: [llength $reset_syncs]"
if {[llength $reset_syncs] == 0} {
  error "no reset synchronizer found to keep"
}
set_dont_touch $reset_syncs

synthesize -effort medium -stages $out/stages

write_netlist $out/$level.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.txt

# threshold mix
set total 0
set slvt 0
set lvt 0
set area 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $ref]} {
    continue
  }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $ref]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L $ref]} {
    incr lvt
  }
}

set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "cells [llength [get_cells *]]"
puts $summary "standard_cells $total"
puts $summary [format "area_um2 %.1f" $area]
puts $summary "lvt_cells $lvt"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.3f" [expr {$total ? double($slvt) / $total : 0.0}]]
set worst [worst_slack -max]
if {$worst > 1e20} {
  puts $summary "worst_slack_ps none"
} else {
  puts $summary [format "worst_slack_ps %.1f" $worst]
}
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
