source [file join [file dirname [info script]] scan_common.tcl]

# the scan enable has no loads until the swap, so it is held against dead logic removal
set scan_enable [find_net_by_path [ord::get_db_block] $::env(SCAN_ENABLE_NET)]
if { $scan_enable == "NULL" } {
  utl::error FLW 12 "scan enable net $::env(SCAN_ENABLE_NET) not found; synthesis must keep it"
}
$scan_enable setDoNotTouch 1
foreach iterm [$scan_enable getITerms] {
  if { [$iterm isOutputSignal] } {
    [$iterm getInst] setDoNotTouch 1
  }
}
