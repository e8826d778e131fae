# Clock tree stage
source flow/lib.tcl
load_stage 2_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# The sink slew is set at the slow corner so that the typical one stays near 50 ps.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_sink_slew $clock_sink_slew
set_propagated_clock [all_clocks]

# The port delays count from the mean arrival of the tree, so the
# constraints are read again once it is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > [build_path reports/3_cts.skew.rpt]
report_stage 3_cts
save_stage 3_cts
