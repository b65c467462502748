proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file { path } {
  if { ![file exists $path] } {
    fail "no file $path"
  }
  return $path
}

set mode [need CHECK_MODE]
set corner [need CHECK_CORNER]

foreach lib [need CHECK_LIBS] {
  if { [catch {read_liberty [need_file $lib]} message] } {
    fail "cannot read $lib: $message"
  }
}

# the top's netlist, then every partition's
foreach netlist [need CHECK_NETLISTS] {
  if { [catch {read_verilog [need_file $netlist]} message] } {
    fail "cannot read $netlist: $message"
  }
}
if { [catch {link_design [need CHECK_TOP]} message] } {
  fail "cannot link [need CHECK_TOP]: $message"
}

# the top's parasitics, then each partition's under its instance path
set partitions 0
set parasitics [need CHECK_SPEF]
if { $parasitics eq "none" } {
  puts "note: no parasitics, wires are ideal"
  set parasitics {}
}
foreach item $parasitics {
  lassign [split $item =] first second
  if { $second eq "" } {
    set status [catch {read_spef [need_file $first]} message]
  } else {
    set status [catch {read_spef -path $first [need_file $second]} message]
    incr partitions
  }
  if { $status } {
    fail "cannot read parasitics $item: $message"
  }
}

# the layouts carry their trees; the port budgets count from the reference registers named in the constraints
set ::clock_tree_built 1
# sign-off writes its effective constraints in ns, and the kit's libraries count in ps
if { [info exists ::env(CHECK_SDC_NS)] } {
  set_cmd_units -time ns -capacitance fF -resistance kohm
}
if { [catch {read_sdc [need_file [need CHECK_SDC]]} message] } {
  fail "cannot read the constraints: $message"
}
set_cmd_units -time ps -capacitance fF -resistance kohm
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {kind value} [list setup $setup hold $hold] {
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    fail "no $kind slack in $mode at $corner"
  }
}
puts [format "%s at %s, %d partitions with parasitics: worst setup %.1f ps, worst hold %.1f ps" \
  $mode $corner $partitions $setup $hold]
if { $setup < 0 || $hold < 0 } {
  report_checks -path_delay min_max -format full_clock_expanded -digits 1
  fail "negative slack in $mode at $corner"
}
puts "pass: flat timing $mode $corner"
exit 0
