# Block views of one corner
set stage_corners [string tolower $::env(VIEW_CORNER)]
source flow/lib.tcl
set ::block_views 1
load_stage $::env(VIEW_STAGE)
if {$::env(VIEW_STAGE) in {1_floorplan 2_place}} {
  estimate_parasitics -placement
} else {
  set_extraction_rules_file $::env(RCX_RULES)
  extract_parasitics -for_timing
}
file mkdir $::env(VIEW_DIR)
write_timing_model -corner $stage_corners -library_name $::env(DESIGN_TOP)_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/$::env(DESIGN_TOP)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_TOP).lef
}
