{
  "top": "clu_stripe",
  "files": [
    "rtl/common/sram_256x64.v",
    "rtl/common/sram_256x128.v",
    "rtl/common/rf_64x64.v",
    "rtl/common/clk_gate.v",
    "rtl/stripe/stripe_ctrl.v",
    "rtl/stripe/stripe_ingest.v",
    "rtl/stripe/stripe_occupancy.v",
    "rtl/stripe/stripe_bank_xbar.v",
    "rtl/stripe/stripe_walker.v",
    "rtl/stripe/stripe_lane.v",
    "rtl/stripe/stripe_pairs.v",
    "rtl/stripe/stripe_seam.v",
    "rtl/stripe/stripe_sweep.v",
    "rtl/stripe/stripe_merge.v",
    "rtl/stripe/stripe_idfill.v",
    "rtl/stripe/stripe_egress.v",
    "rtl/stripe/clu_stripe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "clu_tb",
    "defines": ["STRIPE_BENCH"],
    "files": [
      "rtl/common/clk_gate.v",
      "rtl/common/clk_mux.v",
      "rtl/top/clu_clocks.v",
      "rtl/top/clu_ingress.v",
      "rtl/top/clu_table_walker.v",
      "rtl/top/clu_eqtab.v",
      "rtl/top/clu_id_queue.v",
      "rtl/top/clu_egress.v",
      "rtl/top/clu_regs.v",
      "rtl/top/clu_seq.v",
      "tb/clu_stripe_peer.sv",
      "tb/clu_top_shell.sv",
      "tb/checks/stripe_port_monitor.sv",
      "tb/clu_reference.sv",
      "tb/clu_stream_source.sv",
      "tb/clu_stream_sink.sv",
      "tb/clu_lite_master.sv",
      "tb/clu_case_file.sv",
      "tb/clu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=random",
      "+test=table",
      "+test=seams",
      "+test=budget",
      "+test=gates",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=reset_both",
      "+test=streams",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clu_stripe/config.mk",
    "sdc": [
      "constraints/clu_stripe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
