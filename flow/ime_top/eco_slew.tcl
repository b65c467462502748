# Slew repair by the driver alone, for the ECO's touch-up passes, on sign-off's parasitics.
#
# Design repair mends a net over the slew limit by splitting it with buffers. On the routed top such a net is
# mostly a detour around the crowded stations' regions, and the new wire between the buffers can take the same
# detour: run top-eco-32 left a new BUFx2 ahead of a 290 um route over partition 1 at 0.53 ns. Here each buffer or
# inverter that drives a pin over the limit takes the strongest cell of its kind and threshold voltage first, so
# the net keeps its route. The nets of a changed driver are returned for routing again.

# pins over a limit that the caller may set tighter than the cells' own, to keep some slew in hand for the wires
# that the pass's own repairs route again
proc eco_slew_violators { {limit {}} {restore {}} } {
  if { $limit != {} } {
    set_max_transition $limit [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  if { $restore != {} } {
    set_max_transition $restore [current_design]
  }
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      if { [lsearch -exact $pins $pin] < 0 } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc eco_upsize_slew_drivers { strongest limit restore } {
  set block [ord::get_db_block]
  set changed {}
  set nets {}
  foreach name [eco_slew_violators $limit $restore] {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      puts "eco: slew pin $name is a port or not found, left to design repair"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst_name [get_full_name [get_cells -of_objects $driver]]
      if { [dict exists $changed $inst_name] } {
        continue
      }
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $master -> kind vt] } {
        puts "eco: slew pin $name is driven by $inst_name ($master), left to design repair"
        continue
      }
      set target [dict get $strongest $kind]_ASAP7_75t_$vt
      if { $target == $master } {
        puts "eco: slew pin $name is driven by $inst_name, already $master, left to design repair"
        continue
      }
      replace_cell $inst_name $target
      dict set changed $inst_name "$master $target"
      foreach iterm [$inst getITerms] {
        set n [$iterm getNet]
        if { $n != "NULL" && ![$n isSpecial] } {
          lappend nets $n
        }
      }
      puts "eco: slew pin $name: driver $inst_name from $master to $target"
    }
  }
  puts "eco: [dict size $changed] slew drivers made stronger"
  return $nets
}
