{
  "top": "allerion_rdc",
  "files": [
    "rtl/allerion_rdc.sv",
    "rtl/rdc_adapt.sv",
    "rtl/rdc_align.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_coef.sv",
    "rtl/rdc_detector.sv",
    "rtl/rdc_detector_acs.sv",
    "rtl/rdc_detector_branch.sv",
    "rtl/rdc_detector_reliability.sv",
    "rtl/rdc_fir.sv",
    "rtl/rdc_gain.sv",
    "rtl/rdc_history.sv",
    "rtl/rdc_phase.sv",
    "rtl/rdc_regs.sv",
    "rtl/rdc_reset_sync.sv",
    "rtl/rdc_sample_in.sv",
    "rtl/rdc_sram_128x64.sv",
    "rtl/rdc_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "allerion_rdc_tb",
    "files": [
      "tb/rdc_reg_bus_if.sv",
      "tb/rdc_tb_case_pkg.sv",
      "tb/rdc_tb_axi_pkg.sv",
      "tb/allerion_rdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=limits",
      "+test=histlate",
      "+test=regs",
      "+test=core_reset +verilator+rand+reset+2",
      "+test=reg_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=handshake",
      "+test=protocol",
      "+test=gain_adapt",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdc.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/allerion_rdc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}