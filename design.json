{
  "top": "slice_encoder",
  "files": [
    "rtl/slice_encoder_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/ycocg_converter.sv",
    "rtl/pixel_input.sv",
    "rtl/line_store.sv",
    "rtl/block_former.sv",
    "rtl/flatness.sv",
    "rtl/transform.sv",
    "rtl/sizer.sv",
    "rtl/rate_control.sv",
    "rtl/packer.sv",
    "rtl/rate_buffer.sv",
    "rtl/link_output.sv",
    "rtl/reg_block.sv",
    "rtl/tap_controller.sv",
    "rtl/mbist.sv",
    "rtl/slice_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slice_encoder_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model"
    ],
    "plusargs": [
      "+test=workload",
      "+test=natural",
      "+test=noise",
      "+test=stalls",
      "+test=slices",
      "+test=table",
      "+test=highmark",
      "+test=resets",
      "+test=tap",
      "+test=bist",
      "+test=bist_fault +fault_table +fault_ram=ram1",
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/encoder.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low Complexity and Lossless Frame Memory Compression for Display Devices, sections II.C to II.G"
    ]
  }
}
