# each output port gets a net of its own, so that every pin of an abstract is a separate net a level up.
# global placement removes the buffers that synthesis put on constant outputs, which leaves equal ones on one tie cell;
# the new cells stand at their ports and are legalized with the rest.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set split 0
foreach net [$block getNets] {
  # scan outputs leave the tie when the chains are stitched after placement
  set ports {}
  foreach port [$net getBTerms] {
    if { ![string match scan_out* [$port getName]] } {
      lappend ports $port
    }
  }
  if { [llength $ports] < 2 } {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" } {
    utl::error FLW 70 "net [$net getName] joins [llength $ports] ports with no cell driving it"
  }
  set driver_master [[$driver getInst] getMaster]
  set tie [string match TIE* [$driver_master getName]]

  # the port that names the net keeps it, each other one gets a copy of the tie cell or a buffer
  set keeper [lsearch -exact [lmap port $ports {$port getName}] [$net getName]]
  if { $keeper < 0 } {
    set keeper 0
  }
  foreach port [lreplace $ports $keeper $keeper] {
    set name [$port getName]
    set cell_name "split_[regsub -all {[^A-Za-z0-9]} $name _]"
    # a net of the port's name may be left over from the removed buffer
    set own [$block findNet $name]
    if { $own != "NULL" && [llength [$own getITerms]] == 0 && [llength [$own getBTerms]] == 0 } {
      odb::dbNet_destroy $own
    }
    set own [odb::dbNet_create $block $name]
    if { $own == "NULL" } {
      utl::error FLW 71 "cannot give port $name a net of its own"
    }
    $port disconnect
    $port connect $own
    if { $tie } {
      set cell [odb::dbInst_create $block $driver_master $cell_name]
      [$cell findITerm [[$driver getMTerm] getName]] connect $own
    } else {
      set cell [odb::dbInst_create $block $buffer_master $cell_name]
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $own
    }
    set box [$port getBBox]
    $cell setLocation [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$cell getMaster] getWidth])}] \
      [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [[$cell getMaster] getHeight])}]
    $cell setPlacementStatus PLACED
    incr split
  }
}
puts "output ports given a net of their own: $split"
global_connect
