{
  "top": "cau_top",
  "files": [
    "build/eco/src/rtl/cau_pkg.sv",
    "build/eco/src/rtl/cau_sync.sv",
    "build/eco/src/rtl/cau_reset_sync.sv",
    "build/eco/src/rtl/cau_clock_mux.sv",
    "build/eco/src/rtl/cau_clock_gate.sv",
    "build/eco/src/rtl/cau_sram_256x128.sv",
    "build/eco/src/rtl/cau_sram_256x64.sv",
    "build/eco/src/rtl/cau_row_buffer.sv",
    "build/eco/src/rtl/cau_lane.sv",
    "build/eco/src/rtl/cau_part.sv",
    "build/eco/src/rtl/cau_tap.sv",
    "build/eco/src/rtl/cau_mbist.sv",
    "build/eco/src/rtl/cau_ahb_regs.sv",
    "build/eco/src/rtl/cau_aff_fifo.sv",
    "build/eco/src/rtl/cau_status_link.sv",
    "build/eco/src/rtl/cau_pass_ctrl.sv",
    "build/eco/src/rtl/cau_aff_buffer.sv",
    "build/eco/src/rtl/cau_normalizer.sv",
    "build/eco/src/rtl/cau_weight_queue.sv",
    "build/eco/src/rtl/cau_spine.sv",
    "build/eco/src/rtl/cau_gather.sv",
    "build/eco/src/rtl/cau_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk_top",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_p0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_p1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_p2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk_p3",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cau_tb",
    "files": [
      "build/eco/src/tb/models/cau_sram_fault_pkg.sv",
      "build/eco/src/tb/cau_tb_pkg.sv",
      "build/eco/src/tb/cau_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=directions",
      "+test=gaps +seed=2",
      "+test=gaps +seed=12",
      "+test=underrun +seed=3",
      "+test=errors +seed=4",
      "+test=ahb +seed=5",
      "+test=reset +seed=6",
      "+test=reset +seed=21 +verilator+rand+reset+2 +verilator+seed+21",
      "+test=mbist +seed=7",
      "+test=scan +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cau_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "cau_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cau_top/config.mk",
    "sdc": [
      "constraints/cau_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
