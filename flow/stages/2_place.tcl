# Placement stage
source flow/lib.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/reset_trunks.tcl
load_stage 1_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_placement_padding -global -left $place_padding -right $place_padding

# regions of the level's settings
if {[info exists placement_regions]} {
  add_placement_regions $placement_regions
}

# first spread
global_placement -density $place_density
add_spares
stitch_scan_chains $scan_chains $scan_band $untimed_ports
if {[info exists lockup_handovers]} {
  insert_lockup_latches $lockup_macros $lockup_handovers $lockup_latch
}

# port buffers
# Every switching port gets a buffer of its own, resets and chain ends
# included, so that no port drives or loads logic directly.
buffer_ports -inputs -outputs

# timing-driven placement
run_hook placement
global_placement -timing_driven -incremental -density $place_density

# reset trunks of the level's settings, before the repairs buffer the wires
if {[info exists reset_trunks]} {
  build_reset_trunks
}
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
if {[info exists lockup_handovers]} {
  place_lockup_latches $lockup_handovers
  detailed_placement
}
check_placement

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
