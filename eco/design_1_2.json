{
  "top": "tme",
  "files": [
    "build/eco_1_2b/src/rtl/tme_pkg.sv",
    "build/eco_1_2b/src/rtl/tme_sync.sv",
    "build/eco_1_2b/src/rtl/tme_reset_sync.sv",
    "build/eco_1_2b/src/rtl/tme_icg.sv",
    "build/eco_1_2b/src/rtl/tme_sram_sp256x128.sv",
    "build/eco_1_2b/src/rtl/tme_sram_rf128x64.sv",
    "build/eco_1_2b/src/rtl/tme_hdr_in.sv",
    "build/eco_1_2b/src/rtl/tme_post_in.sv",
    "build/eco_1_2b/src/rtl/tme_ptab.sv",
    "build/eco_1_2b/src/rtl/tme_uxs.sv",
    "build/eco_1_2b/src/rtl/tme_resume.sv",
    "build/eco_1_2b/src/rtl/tme_match.sv",
    "build/eco_1_2b/src/rtl/tme_stage.sv",
    "build/eco_1_2b/src/rtl/tme_dma_out.sv",
    "build/eco_1_2b/src/rtl/tme_rsp.sv",
    "build/eco_1_2b/src/rtl/tme_regs.sv",
    "build/eco_1_2b/src/rtl/tme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tme_tb",
    "files": [
      "build/eco_1_2b/src/tb/tme_tb_pkg.sv",
      "build/eco_1_2b/src/tb/tme_ref_pkg.sv",
      "build/eco_1_2b/src/tb/tme_stim_pkg.sv",
      "build/eco_1_2b/src/tb/tme_tb.sv"
    ],
    "inc": [
      "build/eco_1_2b/src/tb"
    ],
    "data": [
      "build/eco_1_2b/src/tb/vectors"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=overflow",
      "+test=messages",
      "+test=staging",
      "+test=backpressure",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tme_func.sdc",
      "constraints/tme_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
