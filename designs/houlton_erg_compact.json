{
  "top": "houlton_erg",
  "files": [
    "rtl/erg_pkg.sv",
    "rtl/erg_clock_gate.sv",
    "rtl/erg_sync.sv",
    "rtl/erg_reset_sync.sv",
    "rtl/erg_ring_node.sv",
    "rtl/erg_cmul.sv",
    "rtl/compact/erg_cmul_shared.sv",
    "rtl/erg_octant_table.sv",
    "rtl/erg_phasor_lookup.sv",
    "rtl/compact/erg_twiddle_lookup.sv",
    "rtl/compact/erg_twiddle_shared.sv",
    "rtl/compact/erg_bfly4_shared.sv",
    "rtl/compact/erg_target_pass_shared.sv",
    "rtl/erg_sram_256x34.sv",
    "rtl/erg_xbar.sv",
    "rtl/erg_load.sv",
    "rtl/erg_drain.sv",
    "rtl/erg_param_regs.sv",
    "rtl/erg_status.sv",
    "rtl/erg_engine_seq.sv",
    "rtl/compact/erg_engine.sv",
    "rtl/erg_lockup.sv",
    "rtl/erg_trigger_accept.sv",
    "rtl/erg_symbol_timer.sv",
    "rtl/erg_target_table.sv",
    "rtl/erg_doppler.sv",
    "rtl/erg_param_bcast.sv",
    "rtl/erg_capture_fanout.sv",
    "rtl/erg_echo_merge.sv",
    "rtl/houlton_erg.sv"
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
      "tb/houlton_erg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=update",
      "+test=clip",
      "+test=gap",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=status",
      "+test=first_access",
      "+test=engine_nodes",
      "+test=transfer_sweep +reset=core",
      "+test=transfer_sweep +reset=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/erg_model.py",
  "macros": [
    "fakeram7_256x34",
    "erg_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/houlton_erg/func.sdc"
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
