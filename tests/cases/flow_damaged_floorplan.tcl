# Damages a placed engine for the floorplan and scan check: a bank turned,
# a pin moved to the west edge and a chain cut.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_bank_a0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
set pin [lindex [[$block findBTerm in_start] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 40000 38 40018
set first [lindex [[[$block findBTerm {scan_in[1]}] getNet] getITerms] 0]
$first disconnect
