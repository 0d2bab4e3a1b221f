{
  "top": "dei_top",
  "files": [
    "build/m128/src/rtl/dei_pkg.sv",
    "build/m128/src/rtl/dei_sync.sv",
    "build/m128/src/rtl/dei_clkgate.sv",
    "build/m128/src/rtl/dei_sram.sv",
    "build/m128/src/rtl/dei_sram_wide.sv",
    "build/m128/src/rtl/dei_in.sv",
    "build/m128/src/rtl/dei_linestore.sv",
    "build/m128/src/rtl/dei_histstore.sv",
    "build/m128/src/rtl/dei_window.sv",
    "build/m128/src/rtl/dei_motion.sv",
    "build/m128/src/rtl/dei_ela.sv",
    "build/m128/src/rtl/dei_interp.sv",
    "build/m128/src/rtl/dei_cadence.sv",
    "build/m128/src/rtl/dei_filmblend.sv",
    "build/m128/src/rtl/dei_out.sv",
    "build/m128/src/rtl/dei_regs.sv",
    "build/m128/src/rtl/dei_passthru.sv",
    "build/m128/src/rtl/dei_top.sv"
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
      "build/m128/src/tb/dei_model.sv",
      "build/m128/src/tb/dei_pictures.sv",
      "build/m128/src/tb/dei_tb.sv"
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
  "model": "build/m128/src/tb/dei_model.sv",
  "macros": [
    "fakeram_256x128",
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
