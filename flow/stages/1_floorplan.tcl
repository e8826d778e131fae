# Floorplan stage
source flow/lib.tcl
source flow/scan.tcl
read_views
read_verilog $::env(SYNTH_DIR)/$::env(DESIGN_TOP).v
link_design $::env(DESIGN_TOP)
source flow/$::env(LEVEL)/settings.tcl
read_constraints

# cells for revision B0
# Repair would rebuild them into the logic around, so the cells and the nets
# that they drive are dont_touch.
set kept 0
foreach pattern [expr {[info exists eco_kept_cells] ? $eco_kept_cells : {}}] {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr kept
  }
  if {!$kept} {
    error "no cell matches $pattern"
  }
}
puts "cells kept for revision B0: $kept"

source flow/$::env(LEVEL)/floorplan.tcl
swap_scan_flops
source flow/$::env(LEVEL)/pdn.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
save_stage 1_floorplan
