{
  "top": "qdu",
  "files": [
    "rtl/qdu_pkg.sv",
    "rtl/qdu_sync.sv",
    "rtl/qdu_reset_sync.sv",
    "rtl/qdu_clock_gate.sv",
    "rtl/qdu_quad_buffer_bank.sv",
    "rtl/qdu_scoreboard_bank.sv",
    "rtl/qdu_warp_table_ram.sv",
    "rtl/qdu_input.sv",
    "rtl/qdu_quad_buffer.sv",
    "rtl/qdu_scoreboard.sv",
    "rtl/qdu_packer.sv",
    "rtl/qdu_dispatch.sv",
    "rtl/qdu_release.sv",
    "rtl/qdu_apb.sv",
    "rtl/qdu_csr.sv",
    "rtl/qdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "qdu_tb",
    "files": [
      "tb/qdu_tb_pkg.sv",
      "tb/qdu_apb_master.sv",
      "tb/qdu_rasterizer.sv",
      "tb/qdu_shader_array.sv",
      "tb/qdu_reference_model.sv",
      "tb/qdu_clock_gate_check.sv",
      "tb/qdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=overlap",
      "+test=limits",
      "+test=random +seed=1",
      "+test=random_wide +seed=2",
      "+test=random_resets +seed=3",
      "+test=resets",
      "+test=registers",
      "+test=interlock",
      "+test=grants",
      "+test=scattered +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/qdu_reference_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qdu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
