# views of the placed partition for the top's trial synthesis, before the real abstract exists
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ime_channel_standin $::env(STANDIN_DIR)/ime_channel.lib
write_abstract_lef $::env(STANDIN_DIR)/ime_channel.lef
