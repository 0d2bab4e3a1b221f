{
  "top": "dei_top",
  "files": [
    "rtl/dei_pkg.sv",
    "rtl/dei_sync.sv",
    "rtl/dei_clkgate.sv",
    "rtl/dei_sram.sv",
    "rtl/dei_in.sv",
    "rtl/dei_linestore.sv",
    "rtl/dei_histstore.sv",
    "rtl/dei_window.sv",
    "rtl/dei_motion.sv",
    "rtl/dei_ela.sv",
    "rtl/dei_interp.sv",
    "rtl/dei_cadence.sv",
    "rtl/dei_filmblend.sv",
    "rtl/dei_out.sv",
    "rtl/dei_regs.sv",
    "rtl/dei_passthru.sv",
    "rtl/dei_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "vclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dei_tb",
    "files": [
      "tb/dei_model.sv",
      "tb/dei_pictures.sv",
      "tb/dei_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ready +seed=2",
      "+test=stalls +seed=3",
      "+test=sources +seed=4",
      "+test=commit +seed=5",
      "+test=resets +seed=6",
      "+test=film +seed=7",
      "+test=edges +seed=8",
      "+test=alignment +seed=9",
      "+test=pauses +seed=10",
      "+test=gaps +seed=11",
      "+test=crossings +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dei_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Motion Adaptive Deinterlacing Combining with Texture Detection and Its FPGA Implementation, section 2"
    ]
  }
}
