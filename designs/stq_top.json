{
  "top": "stq_top",
  "files": [
    "rtl/stq_pkg.sv",
    "rtl/stq_clock_gate.sv",
    "rtl/stq_sync.sv",
    "rtl/stq_sram_128x64.sv",
    "rtl/stq_sram_256x128.sv",
    "rtl/ring/stq_ring_node.sv",
    "rtl/slice/stq_slice.sv",
    "rtl/slice/stq_slice_input.sv",
    "rtl/slice/stq_slice_matcher.sv",
    "rtl/slice/stq_slice_output.sv",
    "rtl/slice/stq_slice_park.sv",
    "rtl/slice/stq_slice_read.sv",
    "rtl/slice/stq_slice_regs.sv",
    "rtl/slice/stq_slice_release.sv",
    "rtl/slice/stq_slice_track.sv",
    "rtl/stq_sync_reset.sv",
    "rtl/stq_sram_64x64.sv",
    "rtl/top/stq_completion_engine.sv",
    "rtl/top/stq_egress_lane.sv",
    "rtl/top/stq_event_steer.sv",
    "rtl/top/stq_host_slave.sv",
    "rtl/top/stq_post_serializer.sv",
    "rtl/top/stq_skid_fifo.sv",
    "rtl/top/stq_top.sv",
    "rtl/top/stq_top_registers.sv",
    "rtl/top/stq_write_response.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "stq_tb",
    "files": [
      "tb/stq_tb_pkg.sv",
      "tb/stq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=overflow",
      "+test=post_race",
      "+test=parking",
      "+test=errors",
      "+test=core_reset",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=completion_runs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/stq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "stq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/stq_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
