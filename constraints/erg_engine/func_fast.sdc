# erg_engine_fast, functional mode: the 1.15 GHz grade (ps, fF)
source constraints/fast_grade.tcl
set ::erg_core_period $::fast_core_period
source constraints/erg_engine/func.sdc
unset ::erg_core_period

# reset budgets
# A raw reset reaches the engine's pin at the top's share of its one-period
# bound, so its path inside the engine keeps the rest of the period for the
# port buffer and the first synchronizer stage. These replace the released
# constraints' delays at the engine's mean clock arrival, which let the top
# and the engine each use most of the period.
set_input_delay -clock core_clk $::fast_reset_top_share [get_ports core_rst_n]
set_input_delay -clock ring_clk $::fast_reset_top_share [get_ports ring_rst_n]
set_input_delay -clock core_clk $::fast_reset_top_share -add_delay [get_ports ring_rst_n]
if {[info exists ::block_views]} {
  # The abstract carries no check on the reset pins: a setup arc there would
  # hold the engine's clock insertion, which the top's -ignore_clock_latency
  # bound cannot take out. The top bounds its reset wires to these pins by
  # its share instead (constraints/houlton_erg/func_fast.sdc).
  set_false_path -from [get_ports {core_rst_n ring_rst_n}]
}
