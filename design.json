{
  "top": "rroi",
  "files": [
    "rtl/rroi.v",
    "rtl/rroi_arbiter.v",
    "rtl/rroi_arbiter_quad.v",
    "rtl/rroi_bank.v",
    "rtl/rroi_binsum.v",
    "rtl/rroi_clock_gate.v",
    "rtl/rroi_crossbar.v",
    "rtl/rroi_datapath.v",
    "rtl/rroi_fetch.v",
    "rtl/rroi_fetch_address.v",
    "rtl/rroi_fetch_buffer.v",
    "rtl/rroi_intake.v",
    "rtl/rroi_lane.v",
    "rtl/rroi_out.v",
    "rtl/rroi_queue.v",
    "rtl/rroi_queue_oldest.v",
    "rtl/rroi_ring.v",
    "rtl/rroi_ring_commit.v",
    "rtl/rroi_ring_station.v",
    "rtl/rroi_sampler.v",
    "rtl/rroi_sampler_conflict.v",
    "rtl/rroi_sampler_fit.v",
    "rtl/rroi_sampler_move.v",
    "rtl/rroi_sampler_point.v",
    "rtl/rroi_setup.v",
    "rtl/rroi_setup_sine.v",
    "rtl/rroi_sync.v",
    "rtl/rroi_tiles.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "rroi_tb",
    "files": [
      "tb/rroi_tb_reference.sv",
      "tb/rroi_tb_memory.sv",
      "tb/rroi_tb_ring.sv",
      "tb/rroi_tb_scoreboard.sv",
      "tb/rroi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload_map.hex",
      "tests/cases/workload_rois.hex",
      "tests/cases/workload_bins.hex",
      "tests/cases/reach_map.hex",
      "tests/cases/reach_rois.hex",
      "tests/cases/reach_bins.hex"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reach",
      "+test=random +seed=1",
      "+test=angles",
      "+test=edges",
      "+test=backpressure",
      "+test=memory",
      "+test=errors",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring,reset_both",
      "+test=groups"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rroi_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rroi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}