{
  "top": "fbc",
  "files": [
    "rtl/fbc_pkg.sv",
    "rtl/fbc.sv",
    "rtl/fbc_apb_regs.sv",
    "rtl/fbc_axi_writer.sv",
    "rtl/fbc_block_buffer.sv",
    "rtl/fbc_clock_gate.sv",
    "rtl/fbc_collector.sv",
    "rtl/fbc_delta_encoder.sv",
    "rtl/fbc_delta_predictor.sv",
    "rtl/fbc_input.sv",
    "rtl/fbc_mode_select.sv",
    "rtl/fbc_packer.sv",
    "rtl/fbc_palette_encoder.sv",
    "rtl/fbc_read_return_pipe.sv",
    "rtl/fbc_reset_sync.sv",
    "rtl/fbc_search_pairs.sv",
    "rtl/fbc_search_tree.sv",
    "rtl/fbc_sram_1r1w.sv",
    "rtl/fbc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/fbc_tb_pkg.sv",
      "tb/fbc_tb_apb_master.sv",
      "tb/fbc_tb_axi_slave.sv",
      "tb/fbc_tb_read_return.sv",
      "tb/fbc_tb_stream.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=palette",
      "+test=collector",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=commit",
      "+test=read_return",
      "+test=crossings"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fbc_func.sdc",
      "constraints/fbc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Surface Compression Using Dynamic Color Palettes"
    ]
  }
}
