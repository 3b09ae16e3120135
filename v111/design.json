{
  "top": "gnateater",
  "files": [
    "build/gnateater_v111/src/rtl/gnateater_pkg.sv",
    "build/gnateater_v111/src/rtl/buffer.sv",
    "build/gnateater_v111/src/rtl/clock_gate.sv",
    "build/gnateater_v111/src/rtl/csr.sv",
    "build/gnateater_v111/src/rtl/csr_drop_counter.sv",
    "build/gnateater_v111/src/rtl/egress.sv",
    "build/gnateater_v111/src/rtl/egress_crc32.sv",
    "build/gnateater_v111/src/rtl/egress_fifo.sv",
    "build/gnateater_v111/src/rtl/egress_output.sv",
    "build/gnateater_v111/src/rtl/gnateater.sv",
    "build/gnateater_v111/src/rtl/ingress.sv",
    "build/gnateater_v111/src/rtl/mbist.sv",
    "build/gnateater_v111/src/rtl/mbist_collar.sv",
    "build/gnateater_v111/src/rtl/mbist_march.sv",
    "build/gnateater_v111/src/rtl/port_shaper.sv",
    "build/gnateater_v111/src/rtl/queue.sv",
    "build/gnateater_v111/src/rtl/reset_sync.sv",
    "build/gnateater_v111/src/rtl/sched.sv",
    "build/gnateater_v111/src/rtl/sched_round_robin.sv",
    "build/gnateater_v111/src/rtl/sram_1p_512x64.sv",
    "build/gnateater_v111/src/rtl/sram_2p_1024x32.sv",
    "build/gnateater_v111/src/rtl/sram_2p_256x32.sv",
    "build/gnateater_v111/src/rtl/sync_bit.sv",
    "build/gnateater_v111/src/rtl/tap.sv"
  ],
  "inc": [
    "build/gnateater_v111/src/model",
    "build/gnateater_v111/src/tb"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "reg_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gnateater_tb",
    "files": [
      "build/gnateater_v111/src/model/gnateater_model_pkg.sv",
      "build/gnateater_v111/src/tb/gnateater_tb_pkg.sv",
      "build/gnateater_v111/src/tb/acm_driver.sv",
      "build/gnateater_v111/src/tb/csr_driver.sv",
      "build/gnateater_v111/src/tb/egress_monitor.sv",
      "build/gnateater_v111/src/tb/ingress_driver.sv",
      "build/gnateater_v111/src/tb/tap_driver.sv",
      "build/gnateater_v111/src/tb/test_acm.sv",
      "build/gnateater_v111/src/tb/test_admission.sv",
      "build/gnateater_v111/src/tb/test_fairness.sv",
      "build/gnateater_v111/src/tb/test_latency.sv",
      "build/gnateater_v111/src/tb/test_mbist.sv",
      "build/gnateater_v111/src/tb/test_paced.sv",
      "build/gnateater_v111/src/tb/test_preempt.sv",
      "build/gnateater_v111/src/tb/test_registers.sv",
      "build/gnateater_v111/src/tb/test_resets.sv",
      "build/gnateater_v111/src/tb/test_workload.sv",
      "build/gnateater_v111/src/tb/test_model_cases.sv",
      "build/gnateater_v111/src/tb/gnateater_tb.sv"
    ],
    "inc": [
      "build/gnateater_v111/src/model",
      "build/gnateater_v111/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=latency",
      "+test=preempt",
      "+test=fairness",
      "+test=acm",
      "+test=admission",
      "+test=registers",
      "+test=resets",
      "+test=paced",
      "+test=model_cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/gnateater_v111/src/model/gnateater_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
