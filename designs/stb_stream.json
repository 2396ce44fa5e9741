{
  "top": "stb_stream",
  "files": [
    "rtl/common/stb_pkg.sv",
    "rtl/common/stb_clock_div.sv",
    "rtl/common/stb_clock_gate.sv",
    "rtl/common/stb_sram_256x128.sv",
    "rtl/common/stb_sram_256x64.sv",
    "rtl/common/stb_sync.sv",
    "rtl/stream/stb_fp32_to_sample.sv",
    "rtl/stream/stb_sample_to_fp32.sv",
    "rtl/stream/stb_stream.sv",
    "rtl/stream/stb_stream_dealer.sv",
    "rtl/stream/stb_stream_input.sv",
    "rtl/stream/stb_stream_output.sv",
    "rtl/stream/stb_stream_results.sv",
    "rtl/stream/stb_sweep_count.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tinamou_stb_tb",
    "files": [
      "rtl/bank/stb_align_shift.sv",
      "rtl/bank/stb_bank.sv",
      "rtl/bank/stb_bank_delay.sv",
      "rtl/bank/stb_bank_fifo.sv",
      "rtl/bank/stb_bank_position.sv",
      "rtl/bank/stb_bank_ring.sv",
      "rtl/bank/stb_deriv_gather.sv",
      "rtl/bank/stb_deriv_operator.sv",
      "rtl/bank/stb_job_queue.sv",
      "rtl/bank/stb_math.sv",
      "rtl/bank/stb_mul_20x16.sv",
      "rtl/bank/stb_prefix_adder.sv",
      "rtl/bank/stb_update_sum.sv",
      "rtl/top/stb_ctrl.sv",
      "rtl/top/stb_reset.sv",
      "rtl/top/stb_seq.sv",
      "rtl/top/stb_xbar.sv",
      "rtl/top/tinamou_stb.sv",
      "tb/tinamou_stb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=exponents",
      "+test=stagger",
      "+test=materials",
      "+test=backpressure +seed=1",
      "+test=hard_reset",
      "+test=soft_reset",
      "+test=registers",
      "+test=workload",
      "+test=saturation",
      "+test=reset_random +seed=1",
      "+test=round_corner"
    ],
    "instance": "dut.u_stream"
  },
  "spec": "doc/specification.rst",
  "model": "model/stb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stb_stream.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "hard_rst_n",
      "active": "low",
      "sync": true
    }
  ]
}
