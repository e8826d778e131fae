# Revision B0, in metal on the routed A0 database
source flow/lib.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/spare_use.tcl
read_views
read_db [file join $::env(A0_DIR) 5_final.odb]
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set touched [dict create]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the A0 database"
  }
  return $net
}

# nearest free spare gate of a master
proc take_spare_gate {master x y} {
  set best NULL
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {[spare_group_of [$inst getName]] eq "" || [[$inst getMaster] getName] ne $master} continue
    if {[info exists ::taken($inst)] || ![spare_free $inst]} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $master"
  }
  set ::taken($best) 1
  lappend ::spares_used $master
  puts [format "spare %s (%s) at %.1f um" [$best getName] $master [microns $best_distance]]
  return $best
}

# Tie and kept nets are dont_touch: we lift it for the edit alone.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach changed [list $old $net] {
    if {$changed eq "NULL"} continue
    dict set ::touched [$changed getName] 1
    set held([$changed getName]) [$changed isDoNotTouch]
    $changed setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      $changed setDoNotTouch $held([$changed getName])
    }
  }
}

# the level's edits
# They take spare cells by query, rewire them with rewire, and name in
# ::proof_names the spares that stand for the RTL's new registers.
set ::proof_names {}
set ::eco_reports {}
set ::spares_used {}
global_route -start_incremental
source flow/$::env(LEVEL)/eco_b0.tcl

# wires of every net whose pins changed
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental

# Antennas are bridged in metal, since a repair cell would change the base layers.
file mkdir [build_path reports]
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -bridge_antennas -output_drc [build_path reports/7_eco_b0.drc.rpt]
global_connect
save_stage 7_eco_b0

# proof netlist
# The equivalence check pairs registers by their synthesis names, so the
# netlist for the proof carries each new register's spare under the RTL's
# name. The layout keeps the spares' names.
foreach {inst rtl_name} $::proof_names {
  set spare_names($inst) [$inst getName]
  $inst rename $rtl_name
}
write_verilog [build_path 7_eco_b0.proof.v]
foreach {inst rtl_name} $::proof_names {
  $inst rename $spare_names($inst)
}

# timing of the changed paths
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing
write_spef [build_path 7_eco_b0.spef]
set report [open [build_path reports/7_eco_b0.paths.rpt] w]
close $report
foreach net $::eco_reports {
  report_checks -through [get_nets $net] -path_delay max -format full_clock_expanded >> [build_path reports/7_eco_b0.paths.rpt]
  report_checks -through [get_nets $net] -path_delay min >> [build_path reports/7_eco_b0.paths.rpt]
}
report_stage 7_eco_b0

# routing summary
set violations [regexp -all -line {^violation type:} [read_file [build_path reports/7_eco_b0.drc.rpt]]]
set summary [open [build_path reports/7_eco_b0.summary.txt] a]
puts $summary "router_violations $violations"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "spare_cells [llength $::spares_used]"
foreach master [lsort -unique $::spares_used] {
  puts $summary "spare_cell $master [llength [lsearch -all -exact $::spares_used $master]]"
}

# changed paths by corner
foreach net $::eco_reports {
  foreach corner {ss ff} {
    set slacks {}
    foreach delay {max min} {
      set path [find_timing_paths -through [get_nets $net] -path_delay $delay -corner $corner]
      lappend slacks [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "untimed"}]
    }
    puts $summary "changed_path $net $corner setup_ps [lindex $slacks 0] hold_ps [lindex $slacks 1]"
  }
}
close $summary
