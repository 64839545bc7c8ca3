{
  "top": "lic_refine",
  "files": [
    "rtl/lic_pkg.sv",
    "rtl/lic_apb_bridge.sv",
    "rtl/lic_apply.sv",
    "rtl/lic_clock_gate.sv",
    "rtl/lic_cost.sv",
    "rtl/lic_cur_fill.sv",
    "rtl/lic_delay_line.sv",
    "rtl/lic_derive.sv",
    "rtl/lic_fill_framing.sv",
    "rtl/lic_interp_h.sv",
    "rtl/lic_interp_v.sv",
    "rtl/lic_job_queue.sv",
    "rtl/lic_line_buffer.sv",
    "rtl/lic_ref_fill.sv",
    "rtl/lic_ref_read.sv",
    "rtl/lic_refine.sv",
    "rtl/lic_regs.sv",
    "rtl/lic_reset_sync.sv",
    "rtl/lic_result.sv",
    "rtl/lic_satd.sv",
    "rtl/lic_sequencer.sv",
    "rtl/lic_sram_256x128.sv",
    "rtl/lic_sram_128x128.sv",
    "rtl/lic_sync.sv",
    "rtl/lic_template_acc.sv",
    "rtl/lic_template_left.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lic_refine_tb",
    "files": [
      "model/lic_model_pkg.sv",
      "tb/lic_tb_pkg.sv",
      "tb/lic_tb_runs_pkg.sv",
      "tb/lic_refine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": {
      "workload": "+test=workload",
      "sizes": "+test=sizes",
      "backpressure": "+test=backpressure",
      "lic_params": "+test=lic_params",
      "framing": "+test=framing",
      "apb": "+test=apb",
      "reset_core": "+test=reset_core",
      "reset_apb": "+test=reset_apb",
      "reset_both": "+test=reset_both",
      "random": "+test=random +seed=1",
      "random_2": "+test=random +seed=2",
      "licoff": "+test=licoff"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/lic_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lic_refine_func.sdc",
      "constraints/lic_refine_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "LIC_REF_R128"
  ]
}
