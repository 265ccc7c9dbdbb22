{
  "top": "froct",
  "files": [
    "rtl/common/froct_cos_pkg.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/part/xf_pkg.sv",
    "rtl/part/xf_delay.sv",
    "rtl/part/xf_pulse_delay.sv",
    "rtl/part/xf_cmul.sv",
    "rtl/part/xf_desc_read.sv",
    "rtl/part/xf_stage_r2.sv",
    "rtl/part/xf_stage_r4.sv",
    "rtl/part/xf_stage_last.sv",
    "rtl/part/xf_engine.sv",
    "rtl/part/ct_ctrl.sv",
    "rtl/part/sideband.sv",
    "rtl/part/disp_mul.sv",
    "rtl/part/wm_ctrl.sv",
    "rtl/part/twiddle.sv",
    "rtl/part/part_seq.sv",
    "rtl/part/froct_part.sv",
    "rtl/top/froct_reg_pkg.sv",
    "rtl/top/smp_in.sv",
    "rtl/top/depth_combine.sv",
    "rtl/top/vol_out.sv",
    "rtl/top/carrier_merge.sv",
    "rtl/top/regs.sv",
    "rtl/top/write_fifo.sv",
    "rtl/top/ring_station.sv",
    "rtl/top/froct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "froct_tb",
    "files": [
      "tb/froct_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=marks",
      "+test=regs",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=table_update",
      "+test=test_mode",
      "+test=fifo_full +core_period_ns=40",
      "+test=carrier_point"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/froct_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "froct_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/froct.mk",
    "sdc": [
      "constraints/froct.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
