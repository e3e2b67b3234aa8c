{
  "top": "eq_part",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_clkgate.sv",
    "rtl/eq_hist_ram.sv",
    "rtl/eq_tap_ram.sv",
    "rtl/eq_energy_ram.sv",
    "rtl/eq_history.sv",
    "rtl/eq_interp.sv",
    "rtl/eq_mac.sv",
    "rtl/eq_energy.sv",
    "rtl/eq_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slough_eq_tb",
    "files": [
      "rtl/eq_sync2.sv",
      "rtl/eq_rst_sync.sv",
      "rtl/eq_acos_rom.sv",
      "rtl/eq_regs.sv",
      "rtl/eq_cfg_sync.sv",
      "rtl/eq_depth.sv",
      "rtl/eq_stream_ctl.sv",
      "rtl/eq_update.sv",
      "rtl/eq_stream_io.sv",
      "rtl/slough_eq.sv",
      "tb/slough_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/eq_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eq_part/config.mk",
    "sdc": [
      "constraints/eq_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
