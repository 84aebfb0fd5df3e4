{
  "top": "orpharion_sga",
  "files": [
    "rtl/sga_pkg.sv",
    "rtl/sga_icg.sv",
    "rtl/sga_test_and.sv",
    "rtl/sga_revision.sv",
    "rtl/sga_sync.sv",
    "rtl/sga_reset_sync.sv",
    "rtl/sga_ram_state.sv",
    "rtl/sga_ram_weight.sv",
    "rtl/sga_cfg_send.sv",
    "rtl/sga_cfg_receive.sv",
    "rtl/sga_status_send.sv",
    "rtl/sga_status_receive.sv",
    "rtl/sga_regs.sv",
    "rtl/sga_csa_tree.sv",
    "rtl/sga_lane.sv",
    "rtl/sga_dir_core.sv",
    "rtl/sga_dir_left.sv",
    "rtl/sga_dir_upper.sv",
    "rtl/sga_state.sv",
    "rtl/sga_merge.sv",
    "rtl/sga_wrow.sv",
    "rtl/sga_seq.sv",
    "rtl/orpharion_sga.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sga_tb",
    "files": [
      "tb/sga_ref_pkg.sv",
      "tb/sga_frame_pkg.sv",
      "tb/sga_scoreboard_pkg.sv",
      "tb/sga_ahb_pkg.sv",
      "tb/sga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nearfield",
      "+test=idle",
      "+test=stalls",
      "+test=dchange",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=regs",
      "+test=framing",
      "+test=columns",
      "+test=cases",
      "+test=pairwait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sga_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/orpharion_sga_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_strip_pixels_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
