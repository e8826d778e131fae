{
  "top": "erg_engine",
  "files": [
    "build/b0-compact/rtl/erg_pkg.sv",
    "build/b0-compact/rtl/erg_clock_gate.sv",
    "build/b0-compact/rtl/erg_sync.sv",
    "build/b0-compact/rtl/erg_reset_sync.sv",
    "build/b0-compact/rtl/erg_ring_node.sv",
    "build/b0-compact/rtl/erg_cmul.sv",
    "build/b0-compact/rtl/compact/erg_cmul_shared.sv",
    "build/b0-compact/rtl/erg_octant_table.sv",
    "build/b0-compact/rtl/erg_phasor_lookup.sv",
    "build/b0-compact/rtl/compact/erg_twiddle_lookup.sv",
    "build/b0-compact/rtl/compact/erg_twiddle_shared.sv",
    "build/b0-compact/rtl/compact/erg_bfly4_shared.sv",
    "build/b0-compact/rtl/compact/erg_target_pass_shared.sv",
    "build/b0-compact/rtl/erg_sram_256x34.sv",
    "build/b0-compact/rtl/erg_xbar.sv",
    "build/b0-compact/rtl/erg_load.sv",
    "build/b0-compact/rtl/erg_drain.sv",
    "build/b0-compact/rtl/erg_param_regs.sv",
    "build/b0-compact/rtl/erg_status.sv",
    "build/b0-compact/rtl/erg_engine_seq.sv",
    "build/b0-compact/rtl/compact/erg_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "houlton_erg_tb",
    "files": [
      "build/b0-compact/rtl/erg_lockup.sv",
      "build/b0-compact/rtl/erg_trigger_accept.sv",
      "build/b0-compact/rtl/erg_symbol_timer.sv",
      "build/b0-compact/rtl/erg_target_table.sv",
      "build/b0-compact/rtl/erg_doppler.sv",
      "build/b0-compact/rtl/erg_param_bcast.sv",
      "build/b0-compact/rtl/erg_capture_fanout.sv",
      "build/b0-compact/rtl/erg_echo_merge.sv",
      "build/b0-compact/rtl/houlton_erg.sv",
      "tb/houlton_erg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "REVISION_B0"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=update",
      "+test=clip",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=status",
      "+test=first_access",
      "+test=transfer_sweep +reset=core",
      "+test=transfer_sweep +reset=ring",
      "+test=b0_move",
      "+test=b0_resets",
      "+test=b0_clip"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/plan.rst",
  "model": "model/erg_model.py",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/erg_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_echo_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
