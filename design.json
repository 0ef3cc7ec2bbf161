{
  "top": "hyannis_cup",
  "files": [
    "rtl/cup_pkg.sv",
    "rtl/cup_tables_pkg.sv",
    "rtl/cup_sync.sv",
    "rtl/cup_clock_gate.sv",
    "rtl/cup_reset.sv",
    "rtl/cup_sram_256x256.sv",
    "rtl/cup_sram_256x32.sv",
    "rtl/cup_input.sv",
    "rtl/cup_linebuf_bank.sv",
    "rtl/cup_linebuf.sv",
    "rtl/cup_window.sv",
    "rtl/cup_tensor.sv",
    "rtl/cup_classifier.sv",
    "rtl/cup_tapfile.sv",
    "rtl/cup_lane.sv",
    "rtl/cup_output.sv",
    "rtl/cup_ring.sv",
    "rtl/cup_config.sv",
    "rtl/hyannis_cup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cup_tb",
    "files": [
      "tb/cup_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +status=0 +min_pixels_per_kcycle=2000",
      "+test=stalls +in_idle=10 +out_idle=20 +slot_stalls +seed=1 +status=0",
      "+test=widths +out_idle=15 +seed=7 +status=0",
      "+test=frames +out_idle=10 +seed=2 +status=0",
      "+test=config +status=0",
      "+test=transfer +status=0",
      "+test=malformed +in_idle=5 +seed=3 +status=f",
      "+test=resets +reset_stall=40 +seed=4 +status=0 +defaults",
      "+test=random +in_idle=10 +out_idle=10 +seed=5 +status=0",
      "+test=random +out_idle=75 +seed=6 +status=0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cup_model.py",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": [
        "rtl/models/fakeram7_256x256.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "rtl/models/fakeram7_256x32.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
