# houlton_erg, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
# A speed grade's constraints set erg_core_period and then read these.
if {[info exists ::erg_core_period]} {
  set core_period $::erg_core_period
} else {
  set core_period 943
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ring_clk
set ring_period 20000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift enable
if {![info exists ::scan_en_free]} {
  # Sign-off holds the shift enable off in this mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The layout flow sets scan_en_free and leaves the enable open, so that
  # shift paths get hold repair too. The enable changes only in shift, with
  # both clocks at 10 ns, so we bound its wires to the shift period.
  set_max_delay 10000 -from [get_ports scan_en]
}

# drivers and loads
set capture_ports [get_ports {cap_valid cap_trigger cap_i[*] cap_q[*]}]
set echo_ports [get_ports {echo_valid echo_i[*] echo_q[*]}]
set ring_inputs [get_ports {ring_rx_data[*] ring_rx_frame}]
set ring_outputs [get_ports {ring_tx_data[*] ring_tx_frame}]
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [concat $capture_ports $echo_ports]
set_load 10 [concat $ring_inputs $ring_outputs]
set_load 5 [get_ports {scan_out[*]}]

# port budgets
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]

# converter block
set converter_budget 330
set_input_delay {*}$core_clock -max $converter_budget $capture_ports
set_input_delay {*}$core_clock -min 0 $capture_ports
set_output_delay {*}$core_clock -max $converter_budget $echo_ports
set_output_delay {*}$core_clock -min 0 $echo_ports

# ring
set ring_budget [expr {0.5 * $ring_period}]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# test ports
set test_budget [expr {0.3 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max $test_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max $test_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_clock -max $test_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_input_delay {*}$ring_clock -max $test_budget [get_ports {scan_in[4]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$core_clock -max $test_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$ring_clock -max $test_budget [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[4]}]

# resets
set_input_delay {*}$core_clock 0 [get_ports core_rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set_input_delay {*}$core_clock 0 -add_delay [get_ports ring_rst_n]
# Both resets are asynchronous and enter two-flop synchronizers here and in
# every engine, so we bound their wires to one core period and check no hold
# on them.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# clock crossings
set core_to_ring [list -from [get_clocks core_clk] -to [get_clocks ring_clk]]
set ring_to_core [list -from [get_clocks ring_clk] -to [get_clocks core_clk]]
# Every path between the two clocks ends on a synchronizer or carries the
# committed table, held still while a synchronized request hands it over. We
# bound each path to one core period so that the held data settles before the
# request is seen, and check no hold on them.
set_max_delay -ignore_clock_latency $core_period {*}$core_to_ring
set_max_delay -ignore_clock_latency $core_period {*}$ring_to_core
set_false_path -hold {*}$core_to_ring
set_false_path -hold {*}$ring_to_core

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
