# Final timing stage
source flow/lib.tcl
load_stage 4_route
# We save the stage ahead of extraction, which drops the router's patches.
save_stage 5_final

set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
write_spef [build_path 5_final.spef]
report_stage 5_final

# The routing is the one checked at the end of the route.
set violations [regexp -all -line {^violation type:} [read_file [build_path reports/4_route.drc.rpt]]]
set summary [open [build_path reports/5_final.summary.txt] a]
puts $summary "router_violations $violations"
close $summary
