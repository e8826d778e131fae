# Damages a placed design for the spare check: the groups in the west
# third of the core and the flops of the status group are deleted.
set block [ord::get_db_block]
set core [$block getCoreArea]
set west [expr {[$core xMin] + [$core dx] / 3}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set status_flop [expr {[string match spare_status_* $name] && [string match SDFH* [[$inst getMaster] getName]]}]
  if {[lindex [$inst getLocation] 0] >= $west && !$status_flop} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
