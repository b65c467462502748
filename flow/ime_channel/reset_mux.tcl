# The reset bypass comes out of synthesis as an OA222 that holds the consensus term (!rst_n | stage).
# With test_mode held at 0 that term still joins rst_n to every reset, which timing cannot prove false,
# so the gate is rebuilt as an AO22 without it and kept out of later restructuring.
set block [ord::get_db_block]
set stage [$block findInst {u_reset_sync.stages[1]$_DFF_PN0_}]
if { $stage == "NULL" } {
  utl::error FLW 40 "reset synchronizer's second stage not found"
}
set stage_net [[$stage findITerm QN] getNet]

set muxes {}
foreach iterm [$stage_net getITerms] {
  if { [string match OA222* [[[$iterm getInst] getMaster] getName]] } {
    lappend muxes [$iterm getInst]
  }
}
if { [llength [lsort -unique $muxes]] != 1 } {
  utl::error FLW 41 "expected one OA222 behind the reset synchronizer, found [llength [lsort -unique $muxes]]"
}
set mux [lindex $muxes 0]

# (A1 | A2) & (B1 | B2) & (C1 | C2) with A2 = C1 and B2 = C2 is B1 ? A2 : B2 whenever A1 = !B1
foreach pin {A1 A2 B1 B2 C1 C2 Y} {
  set net($pin) [[$mux findITerm $pin] getNet]
}
if { $net(A2) != $net(C1) || $net(B2) != $net(C2) || $net(B2) != $stage_net } {
  utl::error FLW 42 "[$mux getName] is not the reset bypass in its expected form"
}
# the select and its complement may each sit behind buffers
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc unbuffered { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set inverter [driver_of [unbuffered $net(A1)]]
if { $inverter == "NULL" || ![string match INV* [[$inverter getMaster] getName]]
     || [unbuffered [[$inverter findITerm A] getNet]] != [unbuffered $net(B1)] } {
  utl::error FLW 43 "[$mux getName] select inputs are not a net and its complement"
}

regexp {_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] flavour
set name [$mux getName]
lassign [$mux getLocation] x y
set status [$mux getPlacementStatus]
odb::dbInst_destroy $mux
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AO22x2$flavour] $name]
[$gate findITerm A1] connect $net(B1)
[$gate findITerm A2] connect $net(A2)
[$gate findITerm B1] connect $net(A1)
[$gate findITerm B2] connect $net(B2)
[$gate findITerm Y] connect $net(Y)
$gate setLocation $x $y
$gate setPlacementStatus $status
set_dont_touch [get_cells $name]
global_connect
puts "reset bypass $name rebuilt as AO22x2$flavour"
