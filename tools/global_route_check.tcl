# legalized copy of the placed design, routed globally for congestion and layer-aware wire estimates
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set out $::env(ROUTE_DIR)

detailed_placement
check_placement -verbose

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/groute.odb
write_def $out/groute.def
