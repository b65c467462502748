foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)

set failures 0
set block [ord::get_db_block]

# unconstrained endpoints and unclocked registers
set report [file rootname $::env(PLACED_DEF)].setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
set gaps {}
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  # the top ties each partition's channel number, so the model's arcs from those pins never switch
  if {[regexp {^\[WARNING STA-3793\] tied pins [^:]*: (.*) and ([0-9]+) more\.$} $line -> pins more]} {
    set pins [split [string map {", " "\n"} $pins] "\n"]
    set others [lsearch -all -inline -not -regexp $pins {u_channel/chan_id\[[0-2]\]$}]
    if {$others eq {} && [llength $pins] + $more == 24} {
      puts "known: the 24 tied chan_id pins of the eight partitions"
      continue
    }
  }
  # a scan lockup latch on reg_clk ends the clk to reg_clk crossing bound, and the chain's next flop counts from the latch's opening
  if {[regexp {^\[WARNING STA-3582\] at scan_lockup_[0-9_]+/D a path delay ends} $line]} {
    puts "known: $line"
    continue
  }
  append gaps $line "\n"
}
close $channel
set gaps [string trim $gaps]
if {$gaps ne ""} {
  puts "timing gaps:"
  puts $gaps
  incr failures
}

# macros inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "macro $name is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macros $name and $other_name overlap"
      incr failures
    }
  }
  lappend macros [list $name $box]
}
puts "[llength $macros] macros"

# every supply pin on a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  puts "$open_supplies supply pins unconnected"
  incr failures
}

write_def $::env(PLACED_DEF)

if {$failures} {
  puts "placed checks failed: $failures"
} else {
  puts "placed checks passed"
}
