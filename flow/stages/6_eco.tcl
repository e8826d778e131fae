# Repair round on the routed design
source flow/lib.tcl
load_stage 5_final
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc [build_path reports/6_eco.drc.rpt]
global_connect

extract_parasitics -for_timing
report_stage 6_eco
save_stage 6_eco
