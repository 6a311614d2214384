{
  "top": "trs_tracker",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_revision_bit.sv",
    "rtl/trk_sram_collar.sv",
    "rtl/trk_sram_256x32.sv",
    "rtl/trk_sram_256x64.sv",
    "rtl/trk_distributor.sv",
    "rtl/trk_peak.sv",
    "rtl/trk_assoc.sv",
    "rtl/trk_filter.sv",
    "rtl/trk_lane.sv",
    "rtl/trk_report_divider.sv",
    "rtl/trk_report_square.sv",
    "rtl/trk_report_sqrt.sv",
    "rtl/trk_report_cordic.sv",
    "rtl/trk_report_fifo.sv",
    "rtl/trk_report.sv",
    "rtl/trk_mbist.sv",
    "rtl/trk_regs.sv",
    "rtl/trs_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "sync": true
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "tb/trk_tb_fault_pkg.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/trk_model_pkg.sv",
      "tb/trk_tb_stimulus_pkg.sv",
      "tb/trk_tb_env_pkg.sv",
      "tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=repeat",
      "+test=drift",
      "+test=close",
      "+test=dense",
      "+test=gap",
      "+test=zero_power +then=mbist",
      "+test=abandon +verilator+rand+reset+2",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_fab",
      "+test=reset_commit",
      "+test=regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/trk_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
