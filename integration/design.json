{
  "top": "cup_pair",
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
    "rtl/hyannis_cup.sv",
    "integration/rtl/cup_pair_slice.sv",
    "integration/rtl/cup_pair.sv"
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
    "top": "cup_pair_tb",
    "files": [
      "integration/tb/cup_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test0=workload +test1=stalls +status0=0 +status1=0 +min_pixels0=2000",
      "+test0=frames +test1=workload +in_idle=10 +out_idle=20 +seed=1 +status0=0 +status1=0",
      "+test0=workload +test1=frames +in_idle=20 +out_idle=40 +seed=2 +status0=0 +status1=0",
      "+test0=malformed +test1=workload +in_idle=5 +out_idle=10 +seed=3 +ring_reset +core_reset +status0=f +status1=0",
      "+test0=stalls +test1=malformed +in_idle=10 +out_idle=10 +seed=5 +ring_reset +core_reset +status0=0 +status1=f",
      "+test0=stalls +test1=workload +in_idle=30 +out_idle=30 +seed=6 +status0=0 +status1=0",
      "+test0=frames +test1=stalls +in_idle=10 +out_idle=10 +seed=8 +status0=0 +status1=0",
      "+test0=widths +test1=widths +in_idle=10 +out_idle=10 +seed=9 +status0=0 +status1=0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cup_model.py",
  "macros": [
    {
      "name": "hyannis_cup",
      "model": []
    },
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
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
