{
  "top": "slice_encoder",
  "files": [
    "build/pairs_dropped/source/rtl/slice_encoder_pkg.sv",
    "build/pairs_dropped/source/rtl/clock_gate.sv",
    "build/pairs_dropped/source/rtl/clock_mux.sv",
    "build/pairs_dropped/source/rtl/reset_sync.sv",
    "build/pairs_dropped/source/rtl/reset_mux.sv",
    "build/pairs_dropped/source/rtl/synchronizer.sv",
    "build/pairs_dropped/source/rtl/clock_reset.sv",
    "build/pairs_dropped/source/rtl/sram_256x64.sv",
    "build/pairs_dropped/source/rtl/sram_64x28.sv",
    "build/pairs_dropped/source/rtl/ycocg_converter.sv",
    "build/pairs_dropped/source/rtl/pixel_input.sv",
    "build/pairs_dropped/source/rtl/line_store.sv",
    "build/pairs_dropped/source/rtl/block_former.sv",
    "build/pairs_dropped/source/rtl/flatness.sv",
    "build/pairs_dropped/source/rtl/transform.sv",
    "build/pairs_dropped/source/rtl/sizer.sv",
    "build/pairs_dropped/source/rtl/rate_control.sv",
    "build/pairs_dropped/source/rtl/packer.sv",
    "build/pairs_dropped/source/rtl/rate_buffer.sv",
    "build/pairs_dropped/source/rtl/link_output.sv",
    "build/pairs_dropped/source/rtl/reg_block.sv",
    "build/pairs_dropped/source/rtl/tap_controller.sv",
    "build/pairs_dropped/source/rtl/mbist.sv",
    "build/pairs_dropped/source/rtl/slice_encoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/pairs_dropped/source/tb/*.sv"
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
