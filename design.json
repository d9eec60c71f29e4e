{
  "top": "sedge_rad",
  "files": [
    "rtl/srad_pkg.sv",
    "rtl/srad_assoc.sv",
    "rtl/srad_butterfly.sv",
    "rtl/srad_cfg_rx.sv",
    "rtl/srad_clock_gate.sv",
    "rtl/srad_cmul.sv",
    "rtl/srad_comb.sv",
    "rtl/srad_comb_queue.sv",
    "rtl/srad_cordic.sv",
    "rtl/srad_corr.sv",
    "rtl/srad_dmrs.sv",
    "rtl/srad_gold.sv",
    "rtl/srad_grid.sv",
    "rtl/srad_ingress.sv",
    "rtl/srad_peak.sv",
    "rtl/srad_power.sv",
    "rtl/srad_prof.sv",
    "rtl/srad_recip.sv",
    "rtl/srad_regs.sv",
    "rtl/srad_report.sv",
    "rtl/srad_reset_sync.sv",
    "rtl/srad_rf_1r1w_128x64.sv",
    "rtl/srad_sram_sp_256x128.sv",
    "rtl/srad_sync_2ff.sv",
    "rtl/srad_twiddle_rom.sv",
    "rtl/srad_window.sv",
    "rtl/srad_zc_gen.sv",
    "rtl/srad_zc_rom.sv",
    "rtl/sedge_rad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sedge_rad_tb",
    "files": [
      "tb/sedge_rad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=outcomes",
      "+test=ready",
      "+test=windows",
      "+test=ncs13",
      "+test=framing",
      "+test=slow_payload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/srad_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sedge_rad/setup.tcl",
    "sdc": [
      "constraints/sedge_rad_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
