{
  "top": "sepiolite_rkb",
  "files": [
    "rtl/rkb_sync.sv",
    "rtl/rkb_reset_sync.sv",
    "rtl/rkb_pulse_sync.sv",
    "rtl/rkb_clock_gate.sv",
    "rtl/rkb_sram_256x128.sv",
    "rtl/rkb_sram_256x64.sv",
    "rtl/rkb_sram_128x64_2clk.sv",
    "rtl/rkb_link.sv",
    "rtl/rkb_aes_sbox.sv",
    "rtl/rkb_ahb.sv",
    "rtl/rkb_csr.sv",
    "rtl/rkb_ctr.sv",
    "rtl/rkb_egress.sv",
    "rtl/rkb_engine.sv",
    "rtl/rkb_ghash.sv",
    "rtl/rkb_hold.sv",
    "rtl/rkb_ingress.sv",
    "rtl/rkb_keyexp.sv",
    "rtl/rkb_log.sv",
    "rtl/rkb_owner.sv",
    "rtl/rkb_parse.sv",
    "rtl/rkb_pool.sv",
    "rtl/rkb_result_merge.sv",
    "rtl/rkb_stream.sv",
    "rtl/rkb_xbuf.sv",
    "rtl/rkb_xts.sv",
    "rtl/sepiolite_rkb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "lclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rkb_tb",
    "files": [
      "tb/rkb_ref_pkg.sv",
      "tb/rkb_score_pkg.sv",
      "tb/rkb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=discard",
      "+test=rekey",
      "+test=table",
      "+test=credit",
      "+test=backtoback",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=reset_min +seed=2",
      "+test=reset_sweep",
      "+test=fence",
      "+test=races"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rkb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}