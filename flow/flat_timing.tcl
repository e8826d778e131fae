# Flat timing of the top with each engine's own parasitics
source flow/lib.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP_DIR)
set engine_dir $::env(FLAT_ENGINE_DIR)
set report_dir $::env(FLAT_DIR)
set run $mode.$corner
file mkdir $report_dir
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# libraries
# Each session times one corner, so the memory's single view is read as it is.
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(FLAT_MACRO_LIBS)] {
  read_liberty $lib
}

# layout views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(FLAT_MACRO_LEFS)] {
  read_lef $lef
}

# netlists
read_verilog $engine_dir/$::env(FLAT_STAGE).v
read_verilog $top_dir/$::env(FLAT_STAGE).v
link_design -hier houlton_erg

# unlinked instances
# Filler, decap and tap cells have a layout view alone.
set timed {}
set unlinked {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $timed $name]} {
    dict set timed $name [expr {[llength [get_lib_cells -quiet */$name]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}}]
  }
  if {![dict get $timed $name]} {
    dict incr unlinked $name
  }
}
dict for {name count} $unlinked {
  fail "$count instances of $name have no timing view"
}
set engines [get_cells -quiet -regexp {u_engine[0-9]+}]
if {[llength $engines] != 8} {
  fail "[llength $engines] engines linked, not 8"
}

# parasitics
read_spef $top_dir/$::env(FLAT_STAGE).spef
foreach engine $engines {
  read_spef -path [get_full_name $engine] $engine_dir/$::env(FLAT_STAGE).spef
}

# unannotated nets
# Spare cells and unused carry outputs drive no load, so their drivers have
# no parasitics and pass.
set report $report_dir/$run.annotation.rpt
report_parasitic_annotation -report_unannotated > $report
set headers 0
set dangling 0
foreach line [split [read_file $report] \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers\.$} $name -> kind]} {
    incr headers
    set section $kind
    continue
  }
  set pin [get_pins -quiet $name]
  if {![info exists section] || $pin eq ""} {
    fail "annotation report line not understood: $name"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {$section eq "partially unannotated" || [llength $loads]} {
    fail "net of $name is $section"
  } else {
    incr dangling
  }
}
if {$headers != 2} {
  fail "annotation report has $headers of its 2 sections"
}
puts "flat $run drivers_without_load $dangling"

# constraints
# The top's constraints name only ports and clocks, so they reach through
# the engines. The memory keeps the wider derate of the engine's own.
set ::clock_tree_built 1
# A grade's budgets at the engine's pins are for the levels apart; flat
# timing keeps the whole bounds alone.
set ::flat_timing 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells -quiet */$::env(SRAM_NAME)]
# An empty list would derate the whole design, so we stop short of it.
if {![llength $sram_cells]} {
  fail "no library cell $::env(SRAM_NAME)"
} else {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# constraint gaps
check_setup -verbose -no_clock -unconstrained_endpoints -loops > $report_dir/$run.check_setup.rpt
foreach line [split [read_file $report_dir/$run.check_setup.rpt] \n] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    fail $text
  }
}

# reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/$run.setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 \
  > $report_dir/$run.hold.rpt
set setup_ws [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_ws [worst_slack -min]
set hold_tns [total_negative_slack -min]
set setup_past_latches [setup_slack_past_latches]
set summary [format "flat %s setup_ws_ps %.1f setup_tns_ps %.1f hold_ws_ps %.1f hold_tns_ps %.1f setup_ws_past_latches_ps %s" \
  $run $setup_ws $setup_tns $hold_ws $hold_tns \
  [expr {$setup_past_latches eq "inf" ? "none" : [format %.1f $setup_past_latches]}]]
puts $summary
set channel [open $report_dir/$run.summary.txt w]
puts $channel $summary

# paths across the engine edge
foreach {name side} {into_engines {in_* prm_*} out_of_engines {out_*}} {
  set pins [get_pins [lmap pattern $side {string cat u_engine*/$pattern}]]
  set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no timed path $name"
    continue
  }
  set path [lindex $paths 0]
  set line [format "flat %s %s_ws_ps %.1f from %s to %s" $run $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $channel $line
}
close $channel
if {$setup_ws < 0} {
  fail "setup slack [format %.1f $setup_ws] ps in $run"
}
if {$hold_ws < 0} {
  fail "hold slack [format %.1f $hold_ws] ps in $run"
}

if {[llength $failures]} {
  exit 1
}
