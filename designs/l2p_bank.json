{
  "top": "l2p_bank",
  "files": [
    "rtl/l2p_pkg.sv",
    "rtl/l2p_clock_gate.sv",
    "rtl/l2p_sram_256x128.sv",
    "rtl/l2p_sram_256x34.sv",
    "rtl/l2p_sram_256x64.sv",
    "rtl/l2p_sram_256x32.sv",
    "rtl/bank_gated_reg.sv",
    "rtl/bank_pick.sv",
    "rtl/bank_flush.sv",
    "rtl/bank_update.sv",
    "rtl/bank_walk.sv",
    "rtl/bank_work_queue.sv",
    "rtl/bank_writeback.sv",
    "rtl/l2p_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2p_tb",
    "files": [
      "rtl/l2p_reset_sync.sv",
      "rtl/l2p_sync.sv",
      "rtl/l2p_regfile_64x64.sv",
      "rtl/l2p_sram_128x64.sv",
      "rtl/top_queue.sv",
      "rtl/top_rr_arbiter.sv",
      "rtl/top_relay.sv",
      "rtl/top_cdc_fifo.sv",
      "rtl/top_cow.sv",
      "rtl/top_egress.sv",
      "rtl/top_free_list.sv",
      "rtl/top_ingress.sv",
      "rtl/top_mem_axi.sv",
      "rtl/top_mem_core.sv",
      "rtl/l2p.sv",
      "tb/l2p_ref_model.sv",
      "tb/l2p_axi_memory.sv",
      "tb/l2p_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=cow",
      "+test=latency",
      "+test=collide",
      "+test=crowded_set",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/settings.tcl",
    "sdc": [
      "constraints/l2p_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
