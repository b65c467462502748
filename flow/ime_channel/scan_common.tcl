proc find_net_by_path { block path } {
  foreach name [list $path [string map {/ \\/} $path] [string map {/ .} $path] [string map {/ _} $path]] {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      return $net
    }
  }
  return "NULL"
}

proc scan_flops { block scan_enable } {
  set flops {}
  foreach iterm [$scan_enable getITerms] {
    if { [[$iterm getMTerm] getName] == "SE" } {
      set inst [$iterm getInst]
      if { [$inst findITerm SI] != "NULL" } {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# clock root through repeaters and clock gates
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$source findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$source findITerm A] getNet]
    } else {
      return [$source getName]
    }
  }
  return ""
}

proc inst_x { inst } {
  return [lindex [$inst getLocation] 0]
}

proc inst_y { inst } {
  return [lindex [$inst getLocation] 1]
}

# serpentine order from the south
proc snake_order { insts band } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# chain end off a synchronizer
proc settle_chain_end { chain pattern } {
  set last [expr {[llength $chain] - 1}]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    set inst [lindex $chain $index]
    if { [$inst findITerm SI] == "NULL" || ![string match $pattern [$inst getName]] } {
      break
    }
  }
  if { $index < 0 || $index == $last } {
    return $chain
  }
  set moved [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $moved]]
}

proc lockup_latch { block suffix clock_inst near name } {
  set master [[ord::get_db] findMaster DLLx1$suffix]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect [[$clock_inst findITerm CLK] getNet]
  lassign [$near getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

proc scan_input_pin { inst } {
  if { [$inst findITerm SI] != "NULL" } {
    return [$inst findITerm SI]
  }
  return [$inst findITerm D]
}

proc scan_output_net { block inst } {
  set pin [expr {[$inst findITerm QN] != "NULL" ? "QN" : "Q"}]
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] == "NULL" } {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
  }
  return [$iterm getNet]
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 20 "no port $name"
  }
  if { [$bterm getNet] == "NULL" } {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# new driver for an output port
proc drive_port { block name net } {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if { $old == $net } {
    return
  }
  $bterm disconnect
  if { $old != "NULL" } {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]] } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    } else {
      foreach iterm [$old getITerms] {
        if { [$iterm isInputSignal] } {
          utl::error FLW 21 "port $name still feeds [[$iterm getInst] getName] after stitching"
        }
      }
    }
  }
  $bterm connect $net
}

# registers and latches in series
proc connect_series { block items net } {
  foreach item $items {
    set input [scan_input_pin $item]
    $input disconnect
    $input connect $net
    set net [scan_output_net $block $item]
  }
  return $net
}

proc write_chain_report { file chains } {
  set out [open $file w]
  set index 0
  foreach chain $chains {
    set parity 0
    puts $out "chain $index length [llength $chain]"
    foreach item $chain {
      set master [[$item getMaster] getName]
      if { [$item findITerm QN] != "NULL" } {
        set parity [expr {1 - $parity}]
      }
      puts $out "  [$item getName] $master [expr {$parity ? "inverted" : "true"}]"
    }
    puts $out "chain $index output [expr {$parity ? "inverted" : "true"}]"
    incr index
  }
  close $out
}
