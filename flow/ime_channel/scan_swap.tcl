source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [find_net_by_path $block $::env(SCAN_ENABLE_NET)]
if { $scan_enable == "NULL" } {
  utl::error FLW 10 "scan enable net $::env(SCAN_ENABLE_NET) not found; synthesis must keep it"
}

# dead logic removal is over, and the enable's buffer tree may be built later
$scan_enable setDoNotTouch 0
foreach iterm [$scan_enable getITerms] {
  if { [$iterm isOutputSignal] } {
    [$iterm getInst] setDoNotTouch 0
  }
}

# flops with an asynchronous set or reset have no scan twin and stay as they are, and so do
# flops on a clock that does not shift
set twins {
  DFFHQNx1 {SDFHx1 0} DFFHQNx2 {SDFHx2 0} DFFHQNx3 {SDFHx3 0} DFFHQx4 {SDFHx4 1}
  DFFLQNx1 {SDFLx1 0} DFFLQNx2 {SDFLx2 0} DFFLQNx3 {SDFLx3 0} DFFLQx4 {SDFLx4 1}
}

set swapped 0
set inverters 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} $master_name -> base suffix] } {
    continue
  }
  if { ![dict exists $twins $base] } {
    if { [string match DFF* $base] || [string match ASYNC_DFF* $base] } {
      incr kept
    }
    continue
  }
  set name [$inst getName]
  if { [clock_root $inst] ni $::env(SCAN_CLOCKS) } {
    incr kept
    continue
  }
  lassign [dict get $twins $base] twin has_q
  set twin_master [$db findMaster $twin$suffix]
  if { $twin_master == "NULL" } {
    utl::error FLW 11 "no master $twin$suffix"
  }
  set conns {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set conns [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin_master $name]
  foreach pin {D CLK} {
    if { [dict exists $conns $pin] } {
      [$scan_flop findITerm $pin] connect [dict get $conns $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Q flops get an inverter
  if { $has_q } {
    set qn_net [odb::dbNet_create $block ${name}_scan_qn]
    [$scan_flop findITerm QN] connect $qn_net
    if { [dict exists $conns Q] } {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2$suffix] ${name}_scan_inv]
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect [dict get $conns Q]
      incr inverters
    }
  } elseif { [dict exists $conns QN] } {
    [$scan_flop findITerm QN] connect [dict get $conns QN]
  } else {
    [$scan_flop findITerm QN] connect [odb::dbNet_create $block ${name}_scan_qn]
  }

  # shift input held until stitching
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  incr swapped
}
puts "scan swap: $swapped flops swapped, $inverters inverters added, $kept flops left unscanned"
