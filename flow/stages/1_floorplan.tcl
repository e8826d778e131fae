# Floorplan stage
source flow/lib.tcl
source flow/scan.tcl
read_views
read_verilog $::env(SYNTH_DIR)/$::env(DESIGN_TOP).v
link_design $::env(DESIGN_TOP)
source flow/$::env(LEVEL)/settings.tcl
read_constraints

source flow/$::env(LEVEL)/floorplan.tcl
swap_scan_flops
source flow/$::env(LEVEL)/pdn.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
save_stage 1_floorplan
