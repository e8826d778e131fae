# houlton_erg_fast, functional mode: the 1.15 GHz grade (ps, fF)
source constraints/fast_grade.tcl
set ::erg_core_period $::fast_core_period
source constraints/houlton_erg/func.sdc
unset ::erg_core_period

# reset budgets
# The one-period bound on each raw reset is split at the engines' reset
# pins: the top's wire ends there by its share, and the engine's
# constraints keep the rest for its path to the synchronizer. The grade's
# engine abstract has no check on these pins, so these bounds make them
# endpoints. Flat timing of both levels together keeps the whole bound alone.
if {![info exists ::flat_timing]} {
  # The layout flow closes these wires inside the share by a margin of its
  # own (::reset_wire_flow_margin, in the level's layout settings); sign-off
  # and synthesis read the share itself.
  set reset_wire_bound $::fast_reset_top_share
  if {[info exists ::reset_wire_flow_margin] && ![info exists ::block_views]} {
    set reset_wire_bound [expr {$reset_wire_bound - $::reset_wire_flow_margin}]
  }
  # the core reset wire to each engine's pin, the top's share of its bound
  set_max_delay -ignore_clock_latency $reset_wire_bound -from [get_ports core_rst_n] -to [get_pins u_engine*/core_rst_n]
  # the ring reset wire to each engine's pin, the top's share of its bound
  set_max_delay -ignore_clock_latency $reset_wire_bound -from [get_ports ring_rst_n] -to [get_pins u_engine*/ring_rst_n]
}
