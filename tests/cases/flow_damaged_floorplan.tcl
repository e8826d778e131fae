# Damages a placed engine for the floorplan and scan check: a bank turned,
# a pin moved to the west edge, a chain cut, a channel left without taps and
# two pins crowded together.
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

# taps taken out of the channel of pair 1, and prm_valid moved up to its
# western neighbour
set channel_left [[[$block findInst u_bank_a1.u_ram] getBBox] xMax]
set channel_right [[[$block findInst u_bank_b1.u_ram] getBBox] xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match TAPCELL* [[$inst getMaster] getName]] &&
      [$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
    odb::dbInst_destroy $inst
  }
}
set neighbour [lindex [[lindex [[$block findBTerm core_rst_n] getBPins] 0] getBoxes] 0]
set pin [lindex [[$block findBTerm prm_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {[$neighbour xMin] + 144}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [$neighbour yMin] [expr {$x + [$neighbour getDX]}] [$neighbour yMax]
