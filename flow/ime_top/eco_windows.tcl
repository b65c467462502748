# Narrow windows between setup at SS and hold at FF, after the hold repair of the ECO.
# A hold buffer of the regular threshold voltage costs 2.6 times its FF delay at SS and a super-low one 2.0 times
# (BUFx2: 28.2 against 10.9 ps, 17.4 against 8.5 ps, trial outline-2); a low-threshold BUFx2 took 21.0 ps at SS
# (run top-eco-10).
# Ends that miss hold, or keep less than setup_target of setup, have the regular-threshold hold buffers on their worst
# paths swapped, one at a time and only as many as it takes, to the low-threshold cell of the same footprint, which
# keeps placement and wires. Super-low cells would gain more, but they count against the top's SLVT share (32%),
# which 6,760 such swaps took to 37.4% (run top-eco-10). Ends that then miss hold get buffers of pad_cell ahead of
# them while their setup slack, the worst over the corners, stays at or above min_setup.

proc eco_low_vt_twin { master } {
  if { ![regexp {^(BUF|HB)} $master] || ![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] } {
    return ""
  }
  if { [get_lib_cells -quiet */$twin] eq "" } {
    return ""
  }
  return $twin
}

# swaps the hold buffers on a path one at a time, from the end back, until the end's setup slack reaches
# setup_goal; with keep_hold set, it also stops before the end's hold slack would fall under keep_hold
proc eco_swap_path { path_end end_pin setup_goal keep_hold } {
  set swapped 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if { [get_property $end_pin slack_max] >= $setup_goal } {
      break
    }
    if { [$pin is_top_level_port] || ![string match "*/Y" [get_full_name $pin]] } {
      continue
    }
    set name [get_full_name [$pin instance]]
    if { ![string match hold* $name] } {
      continue
    }
    set cell [get_cells $name]
    set before [get_property $cell ref_name]
    set twin [eco_low_vt_twin $before]
    if { $twin eq "" } {
      continue
    }
    replace_cell $cell $twin
    if { $keep_hold ne "" && [get_property $end_pin slack_min] < $keep_hold } {
      replace_cell $cell $before
      break
    }
    incr swapped
  }
  return $swapped
}

proc eco_tight_windows { setup_target hold_target pad_cell min_setup } {
  set swaps 0
  set pads 0
  # ends that miss hold: their hold buffers until setup has room for two more buffers
  set hold_ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 2000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    lappend hold_ends $pin
    incr swaps [eco_swap_path $path_end $pin [expr {$min_setup + 0.040}] ""]
  }
  # ends short of setup: their hold buffers until setup reaches the target, while hold keeps its own
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 5000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if { [get_property $pin slack_min] < $hold_target } {
      continue
    }
    incr swaps [eco_swap_path $path_end $pin $setup_target $hold_target]
  }
  # then buffers ahead of the ends that still miss hold
  foreach pin $hold_ends {
    set name [get_full_name $pin]
    for { set round 0 } { $round < 4 && [get_property $pin slack_min] < $hold_target } { incr round } {
      set setup [get_property $pin slack_max]
      if { $setup < $min_setup } {
        puts "eco: hold end $name left at [format %.4f [get_property $pin slack_min]] ns, setup [format %.4f $setup] ns"
        break
      }
      set tail [regsub -all {[^A-Za-z0-9_]} $name _]
      insert_buffer -buffer_cell $pad_cell -load_pins [list $pin] -buffer_name hold_pad_$tail -net_name hold_pad_$tail
      incr pads
    }
    puts "eco: hold end $name at [format %.4f [get_property $pin slack_min]] ns, setup [format %.4f [get_property $pin slack_max]] ns"
  }
  puts "eco: $swaps hold buffers swapped to the low threshold voltage, $pads buffers ahead of hold ends"
}
