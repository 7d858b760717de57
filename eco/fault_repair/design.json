{
  "top": "mts_sorter",
  "files": [
    "build/eco4/src/rtl/mts_pkg.sv",
    "build/eco4/src/rtl/mts_bank_arbiter.sv",
    "build/eco4/src/rtl/mts_clock_gate.sv",
    "build/eco4/src/rtl/mts_clock_mux.sv",
    "build/eco4/src/rtl/mts_clock_reset.sv",
    "build/eco4/src/rtl/mts_context.sv",
    "build/eco4/src/rtl/mts_dispatch.sv",
    "build/eco4/src/rtl/mts_emit_buffer.sv",
    "build/eco4/src/rtl/mts_gather.sv",
    "build/eco4/src/rtl/mts_lane.sv",
    "build/eco4/src/rtl/mts_queue.sv",
    "build/eco4/src/rtl/mts_ray_ctrl.sv",
    "build/eco4/src/rtl/mts_regfile_64x64.sv",
    "build/eco4/src/rtl/mts_regs.sv",
    "build/eco4/src/rtl/mts_rf_add_align.sv",
    "build/eco4/src/rtl/mts_rf_int_mul.sv",
    "build/eco4/src/rtl/mts_rf_mul.sv",
    "build/eco4/src/rtl/mts_rf_round.sv",
    "build/eco4/src/rtl/mts_ring_client.sv",
    "build/eco4/src/rtl/mts_shift_sticky.sv",
    "build/eco4/src/rtl/mts_skid.sv",
    "build/eco4/src/rtl/mts_slab_add.sv",
    "build/eco4/src/rtl/mts_slab_align.sv",
    "build/eco4/src/rtl/mts_slope.sv",
    "build/eco4/src/rtl/mts_sorter.sv",
    "build/eco4/src/rtl/mts_sram_256x64.sv",
    "build/eco4/src/rtl/mts_sram_64x256.sv",
    "build/eco4/src/rtl/mts_sync.sv",
    "build/eco4/src/rtl/mts_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_test",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mts_tb",
    "files": [
      "build/eco4/src/model/mts_model_pkg.sv",
      "build/eco4/src/tb/mts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=multipass +seed=2",
      "+test=backpressure +seed=3",
      "+test=lanes +seed=4",
      "+test=errors +seed=5",
      "+test=hits +seed=6",
      "+test=ring +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=backpressure +seed=10",
      "+test=hits +seed=11 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=arbitration +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco4/src/model/mts_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mts_sorter.func.sdc",
      "constraints/mts_sorter.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
