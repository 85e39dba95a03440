{
  "top": "sort_slice",
  "files": [
    "rtl/common/sram_256x64.sv",
    "rtl/common/clock_gate.sv",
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
    "rtl/slice/sort_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sort_slice_tb",
    "files": ["tb/sort_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=random", "+test=sizes", "+test=equal", "+test=conflict",
                 "+test=quantize", "+test=backpressure", "+test=memport", "+test=reset"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bvh_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/sort_slice/config.mk",
           "sdc": ["constraints/sort_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
