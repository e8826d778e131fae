# Final timing stage
source flow/lib.tcl
load_stage 4_route
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
write_spef [build_path 5_final.spef]
report_stage 5_final
save_stage 5_final
