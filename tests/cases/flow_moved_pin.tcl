# Moves core_clk one pin track east, for the released-pin check
set pin [lindex [[[ord::get_db_block] findBTerm core_clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [expr {[$box xMin] + 144}] [$box yMin] [expr {[$box xMax] + 144}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$shape
