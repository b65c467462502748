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

set budget [need SKEW_BUDGET_PS]
set corner [need CHECK_CORNER]
set clock_name [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "clk"}]
set ideal [expr {[info exists ::env(CHECK_IDEAL)] && $::env(CHECK_IDEAL)}]

foreach lib [need CHECK_LIBS] {
  if { [catch {read_liberty [need_file $lib]} message] } {
    fail "cannot read $lib: $message"
  }
}

# one level from its layout, or the top with every partition from netlists
if { [info exists ::env(CHECK_NETLISTS)] && $::env(CHECK_NETLISTS) ne "" } {
  foreach netlist $::env(CHECK_NETLISTS) {
    if { [catch {read_verilog [need_file $netlist]} message] } {
      fail "cannot read $netlist: $message"
    }
  }
  if { [catch {link_design [need CHECK_TOP]} message] } {
    fail "cannot link [need CHECK_TOP]: $message"
  }
} else {
  set layout [need_file [need CHECK_DB]]
  if { [file extension $layout] eq ".def" } {
    foreach lef [need CHECK_LEFS] {
      read_lef [need_file $lef]
    }
    set status [catch {read_def $layout} message]
  } else {
    set status [catch {read_db $layout} message]
  }
  if { $status } {
    fail "cannot read $layout: $message"
  }
}

# parasitics, a partition's under its instance path
if { !$ideal } {
  if { ![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq "" } {
    fail "propagated clocks need CHECK_SPEF"
  }
  foreach item $::env(CHECK_SPEF) {
    lassign [split $item =] first second
    if { $second eq "" } {
      set status [catch {read_spef [need_file $first]} message]
    } else {
      set status [catch {read_spef -path $first [need_file $second]} message]
    }
    if { $status } {
      fail "cannot read parasitics $item: $message"
    }
  }
}

if { [catch {read_sdc [need_file [need CHECK_SDC]]} message] } {
  fail "cannot read the constraints: $message"
}
if { [get_clocks -quiet $clock_name] eq "" } {
  fail "no clock $clock_name"
}
if { $ideal } {
  unset_propagated_clock [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}

# spread of the late arrival over every register clock pin
set pins [all_registers -clock_pins -clock $clock_name]
# a hardened partition's pin is no sink: its own tree is measured with the hierarchy
if { [info exists ::env(CHECK_EXCLUDE_CELLS)] && $::env(CHECK_EXCLUDE_CELLS) ne "" } {
  set kept {}
  foreach pin $pins {
    if { [get_property [get_cells -of_objects $pin] ref_name] ni $::env(CHECK_EXCLUDE_CELLS) } {
      lappend kept $pin
    }
  }
  puts "[expr {[llength $pins] - [llength $kept]}] clock pins of $::env(CHECK_EXCLUDE_CELLS) left out"
  set pins $kept
}
if { [llength $pins] == 0 } {
  fail "no register clock pins on $clock_name"
}
set earliest ""
set latest ""
set unknown 0
# the edge that the clock's rising source edge makes at each pin: the pin's falling edge where the tree inverts,
# as for the test clock's output register, which reads half a period late on its rising edge. The edge from the
# source's fall comes half a period after the other, so the earlier of the two is taken.
foreach pin $pins {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if { ![string is double -strict $rise] || abs($rise) > 1e20 || ![string is double -strict $fall] || abs($fall) > 1e20 } {
    incr unknown
    continue
  }
  set arrival [expr {min($rise, $fall)}]
  if { $earliest eq "" || $arrival < [lindex $earliest 0] } {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if { $latest eq "" || $arrival > [lindex $latest 0] } {
    set latest [list $arrival [get_full_name $pin]]
  }
}
if { $unknown } {
  fail "$unknown of [llength $pins] clock pins have no arrival"
}

set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "%s at %s%s: %d clock pins, earliest %.1f ps at %s, latest %.1f ps at %s" \
  $clock_name $corner [expr {$ideal ? " without parasitics" : ""}] [llength $pins] \
  [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
puts [format "clock skew %.1f ps, budget %s ps" $skew $budget]
if { $skew > $budget } {
  fail "clock skew above the budget"
}
puts "pass: clock skew"
exit 0
