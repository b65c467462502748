# the scan enable has no load until the flops are swapped, so dead-logic removal would take its gate
# only the gate is held, because the swap must still connect the flops to the net
set block [ord::get_db_block]
set net [$block findNet $::env(SCAN_ENABLE_NET)]
if {$net eq "NULL"} {
  utl::error FLW 20 "scan enable net $::env(SCAN_ENABLE_NET) is not in the netlist"
}
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] setDoNotTouch 1
  }
}
