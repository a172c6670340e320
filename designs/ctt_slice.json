{
  "top": "ctt_slice",
  "files": [
    "rtl/ctt_pkg.sv",
    "rtl/ctt_slice.sv",
    "rtl/ctt_slice_arbiter.sv",
    "rtl/ctt_slice_capture.sv",
    "rtl/ctt_slice_free_list.sv",
    "rtl/ctt_slice_hash.sv",
    "rtl/ctt_slice_init.sv",
    "rtl/ctt_slice_merge.sv",
    "rtl/ctt_slice_regs.sv",
    "rtl/ctt_slice_result.sv",
    "rtl/ctt_slice_tag.sv",
    "rtl/ctt_slice_update.sv",
    "rtl/ctt_fifo.sv",
    "rtl/ctt_sram_2p.sv",
    "rtl/ctt_clock_gate.sv",
    "rtl/ctt_sync.sv",
    "rtl/ctt_ring_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.205,
      "target_ns": 1.205
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_core_ring_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_ring_core_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ctt_tb",
    "files": [
      "rtl/ctt_egress.sv",
      "rtl/ctt_ingress.sv",
      "rtl/ctt_reorder.sv",
      "rtl/ctt_reset_dist.sv",
      "rtl/ctt_reset_sync.sv",
      "rtl/ctt_sram_1p.sv",
      "rtl/ctt_timer_wheel.sv",
      "rtl/ctt_top.sv",
      "rtl/ctt_top_regs.sv",
      "tb/ctt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=tags",
      "+test=segments",
      "+test=completions",
      "+test=timeouts",
      "+test=ring",
      "+test=contention",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=duplicates"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "model/ctt_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctt_slice/setup.tcl",
    "sdc": [
      "constraints/ctt_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
