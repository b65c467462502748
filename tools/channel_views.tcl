# one corner's views of the routed partition; the slow session also writes the abstract and the constraints
set corner $::env(VIEWS_CORNER)
set dir $::env(VIEWS_DIR)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)

# port delays count from the tree as built
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/ime_channel_$corner.spef
read_spef $dir/ime_channel_$corner.spef

puts "corner $corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $dir/hold_$corner.rpt

# the model would carry the clock's source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ime_channel_$corner -cell_name ime_channel $dir/ime_channel_$corner.lib

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $dir/ime_channel.lef
  write_sdc -no_timestamp $dir/ime_channel.sdc
}
