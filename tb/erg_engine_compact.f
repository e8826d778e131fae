rtl/erg_pkg.sv
rtl/erg_clock_gate.sv
rtl/erg_sync.sv
rtl/erg_reset_sync.sv
rtl/erg_ring_node.sv
rtl/erg_cmul.sv
rtl/compact/erg_cmul_shared.sv
rtl/erg_octant_table.sv
rtl/erg_phasor_lookup.sv
rtl/compact/erg_twiddle_lookup.sv
rtl/compact/erg_twiddle_shared.sv
rtl/compact/erg_bfly4_shared.sv
rtl/compact/erg_target_pass_shared.sv
rtl/erg_sram_256x34.sv
rtl/erg_xbar.sv
rtl/erg_load.sv
rtl/erg_drain.sv
rtl/erg_param_regs.sv
rtl/erg_status.sv
rtl/erg_engine_seq.sv
rtl/compact/erg_engine.sv
+incdir+tb
tb/models/fakeram7_256x34.v
tb/models/ICGx1_ASAP7_75t_R.v
