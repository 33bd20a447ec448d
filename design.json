{
  "top": "alaotra_btb",
  "files": [
    "rtl/btb_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/btb_ahb_slave.sv",
    "rtl/btb_index.sv",
    "rtl/btb_bank_arbiter.sv",
    "rtl/btb_update_buffer.sv",
    "rtl/btb_forward.sv",
    "rtl/btb_compare.sv",
    "rtl/ota_compare.sv",
    "rtl/btb_region_table.sv",
    "rtl/btb_predict.sv",
    "rtl/btb_trainer.sv",
    "rtl/btb_flush.sv",
    "rtl/alaotra_btb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.072,
      "target_ns": 1.072
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "alaotra_btb_tb",
    "files": [
      "tb/alaotra_btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=seqfetch",
      "+test=loop",
      "+test=collide",
      "+test=fullbuf",
      "+test=policy",
      "+test=flushbist",
      "+test=ahb",
      "+test=resets +verilator+rand+reset+2",
      "+test=collide +seed=7",
      "+test=workload +seed=44",
      "+test=resets +seed=4 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/btb_ref.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/alaotra_btb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
