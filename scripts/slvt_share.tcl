set limit 0.32

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

proc load_layout { path } {
  if { ![file exists $path] } {
    fail "no layout $path"
  }
  if { [file extension $path] eq ".def" } {
    if { ![info exists ::env(CHECK_LEFS)] || $::env(CHECK_LEFS) eq "" } {
      fail "a DEF needs CHECK_LEFS"
    }
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
}

if { [catch {load_layout $::env(CHECK_DB)} message] } {
  fail "cannot read the layout: $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "no block in $::env(CHECK_DB)"
}

# standard cells by threshold, physical cells aside
set counts [dict create SL 0 L 0 R 0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [$master getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} } {
    incr physical
    continue
  }
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor] } {
    lappend unknown $name
    continue
  }
  dict incr counts $flavor
}
if { $unknown ne {} } {
  fail "[llength $unknown] cells of no known threshold, such as [lindex [lsort -unique $unknown] 0]"
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if { $total == 0 } {
  fail "no standard cells in [$block getName]"
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "%s: %d standard cells (%d SLVT, %d LVT, %d RVT), %d physical cells left out" \
  [$block getName] $total [dict get $counts SL] [dict get $counts L] [dict get $counts R] $physical]
puts [format "SLVT share %.1f%%, limit %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $limit}]]
if { $share > $limit } {
  fail "SLVT share above the limit"
}
puts "pass: SLVT share"
exit 0
