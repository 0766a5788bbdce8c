{
  "top": "anchovy_arc",
  "files": [
    "rtl/arc_clock_gate.sv",
    "rtl/arc_reset.sv",
    "rtl/arc_ram_sp_256x64.sv",
    "rtl/arc_ram_sp_64x256.sv",
    "rtl/arc_ram_tp_64x64.sv",
    "rtl/arc_input.sv",
    "rtl/arc_detect.sv",
    "rtl/arc_hist_lane.sv",
    "rtl/arc_hist.sv",
    "rtl/arc_range.sv",
    "rtl/arc_log.sv",
    "rtl/arc_lookahead.sv",
    "rtl/arc_coef.sv",
    "rtl/arc_eq_csa.sv",
    "rtl/arc_eq_multiplier.sv",
    "rtl/arc_eq_lane.sv",
    "rtl/arc_eq.sv",
    "rtl/arc_msg_skid.sv",
    "rtl/arc_msg_regs.sv",
    "rtl/arc_msg.sv",
    "rtl/fe_phy.sv",
    "rtl/anchovy_arc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "anchovy_arc_tb",
    "files": [
      "tb/arc_tb_pkg.sv",
      "tb/anchovy_arc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ranging +seed=2",
      "+test=settled +seed=3",
      "+test=lookahead +seed=4",
      "+test=coefficients +seed=5",
      "+test=histogram +seed=6",
      "+test=log +seed=7",
      "+test=messages +seed=8",
      "+test=reset +seed=9",
      "+test=reset +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=quiet_windows +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/anchovy_arc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fe_phy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
