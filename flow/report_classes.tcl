# Worst setup path of each class of endpoint, at SS
source flow/lib.tcl
set stage $::env(REPORT_STAGE)
set ::stage_corners ss
load_stage $stage
if {$stage in {1_floorplan 2_place}} {
  estimate_parasitics -placement
} elseif {[file exists [build_path $stage.spef]]} {
  read_spef [build_path $stage.spef]
} else {
  estimate_parasitics -global_routing
}

# endpoint classes
set class_patterns [dict get {
  erg_engine {multiplier {u_bfly4.g_product*u_cmul.* u_target_pass.u_ramp.* u_target_pass.u_kernel.*}}
  houlton_erg {capture_fanout u_capture_fanout.* echo_merge u_echo_merge.*}
} $::env(DESIGN_TOP)]
set classes [dict create]
foreach class [concat [dict keys $class_patterns] register macro macro_scan clock_gate output] {
  dict set classes $class {}
}
set macro_names [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]
foreach pin [all_registers -data_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell in $macro_names} continue
  set class register
  dict for {name patterns} $class_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $cell]} {
        set class $name
      }
    }
  }
  if {[string match *u_icg* $cell]} {
    set class clock_gate
  }
  dict lappend classes $class $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *clk [[$iterm getMTerm] getName]]} {
      set name [[$iterm getMTerm] getName]
      dict lappend classes [expr {[string match scan_* $name] ? "macro_scan" : "macro"}] [get_pins [$inst getName]/$name]
    }
  }
}
dict set classes clock_gate [concat [dict get $classes clock_gate] [get_pins *u_icg/ENA]]
dict set classes output [all_outputs]

# worst path and failing endpoints by class
puts "class,endpoints,failing,worst_ps,tns_ps,start,end"
dict for {class pins} $classes {
  if {![llength $pins]} continue
  set worst inf
  set failing 0
  set tns 0.0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
  }
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "$class,[llength $pins],0,unconstrained,0,,"
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%s,%d,%d,%.1f,%.1f,%s,%s" $class [llength $pins] $failing \
    [get_property $path slack] $tns $start $end]
}

# paths from and to port groups
set port_groups [dict get {
  erg_engine {from_inputs {-from in_* prm_*} to_outputs {-to out_*}}
  houlton_erg {from_capture {-from cap_*} to_echo {-to echo_*}}
} $::env(DESIGN_TOP)]
dict for {name query} $port_groups {
  lassign $query direction pattern
  set paths [find_timing_paths -path_delay max $direction [get_ports $pattern] -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "$name,,,unconstrained,,,"
    continue
  }
  set path [lindex $paths 0]
  puts [format "%s,,,%.1f,,%s,%s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
