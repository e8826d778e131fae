# Synthesis of one level
set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
set_thread_count $env(THREADS)

# libraries
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $env(DONT_USE_CELLS)

# sources
foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
# The run reads the copy of the RTL that the proof of its layouts will take.
read_rtl -top $top -ignore_assertions {*}[lmap file $env(RTL_FILES) {file join $out rtl [file tail $file]}]

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
if {$env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy -ports {*}$env(SYNTH_KEEP_MODULES)
}

# constraints
set scan_en_free 1
# The constraints of a level may read figures that both levels share.
read_sdc -read_dir $env(SIGNOFF_HOME) -read_dir constraints $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# results
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
