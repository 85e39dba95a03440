{
  "top": "bvh_builder",
  "files": [
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/slice/slice_quantizer.sv",
    "rtl/slice/slice_key_walk.sv",
    "rtl/slice/slice_read_queue.sv",
    "rtl/slice/slice_digit_decode.sv",
    "rtl/slice/slice_offset_update.sv",
    "rtl/slice/slice_histogram.sv",
    "rtl/slice/slice_prefix.sv",
    "rtl/slice/slice_buffers.sv",
    "rtl/slice/slice_memory_access.sv",
    "rtl/slice/slice_control.sv",
    "rtl/slice/sort_slice.sv",
    "rtl/top/ahb_regfile.sv",
    "rtl/top/batch_monitor.sv",
    "rtl/top/bounds_store.sv",
    "rtl/top/bounds_union.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/emitter.sv",
    "rtl/top/handshake_request.sv",
    "rtl/top/ingest_deal.sv",
    "rtl/top/memory_access.sv",
    "rtl/top/node_output.sv",
    "rtl/top/run_merge.sv",
    "rtl/top/run_queue.sv",
    "rtl/top/scale_divider.sv",
    "rtl/top/split_level.sv",
    "rtl/top/tap_controller.sv",
    "rtl/top/tap_fsm.sv",
    "rtl/top/test_access.sv",
    "rtl/top/bvh_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "tck_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bvh_builder_tb",
    "files": [
      "tb/bvh_builder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=emitter",
      "+test=merge",
      "+test=backpressure",
      "+test=framing",
      "+test=regs",
      "+test=testport",
      "+test=resets",
      "+test=random",
      "+test=conflict",
      "+test=contention"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bvh_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "sort_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bvh_builder/config.mk",
    "sdc": [
      "constraints/bvh_builder_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}