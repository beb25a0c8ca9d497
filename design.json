{
  "top": "esc_chip",
  "files": [
    "rtl/esc_clock_mux.v",
    "rtl/esc_clock_gate.v",
    "rtl/esc_reset_sync.v",
    "rtl/esc_clkgen.v",
    "rtl/esc_link_rx.v",
    "rtl/esc_unpack.v",
    "rtl/esc_wxbar.v",
    "rtl/esc_sram.v",
    "rtl/esc_bank.v",
    "rtl/esc_rseq.v",
    "rtl/esc_eng_tx.v",
    "rtl/esc_config.v",
    "rtl/esc_pad_in.v",
    "rtl/esc_pad_out.v",
    "rtl/esc_core.v",
    "rtl/esc_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "esc_tb",
    "files": [
      "tb/esc_model.sv",
      "tb/esc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=align +seed=2",
      "+test=align +seed=9 +rotate=2",
      "+test=align +seed=10 +rotate=4",
      "+test=align +seed=11 +rotate=6",
      "+test=errors +seed=3",
      "+test=config +seed=4",
      "+test=softreset +seed=5",
      "+test=rstn +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=contention +seed=7",
      "+test=workload +seed=8",
      "+test=unfinished +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/esc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/esc_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
