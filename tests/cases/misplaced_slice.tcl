set block [ord::get_db_block]

# PIN OFF THE SPINE EDGE
set port [$block findBTerm px_in_valid]
set layer [[ord::get_db_tech] findLayer M5]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer 60000 0 60024 200
$pin setPlacementStatus PLACED

# BLOCK BUFFER FACING THE EAST EDGE
set macro [$block findInst u_blockbuf.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setLocation $x $y

# CELL IN A KEEP-OUT
set box [[$block findInst u_line0.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setLocation [expr {[$box xMax] + 500}] [$box yMin]
    break
  }
}

# ROUTING ABOVE M6
set ::env(MAX_ROUTING_LAYER) M7

# SLVT OVER ITS SHARE
# Every third RVT cell takes its SLVT twin, which puts the share above 28%.
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_R $name] && [incr count] % 3 == 0} {
    set twin [[ord::get_db] findMaster [string range $name 0 end-2]_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
