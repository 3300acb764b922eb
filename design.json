{
  "top": "iqe",
  "files": [
    "rtl/iqe_solver_program_pkg.sv",
    "rtl/iqe_reset_sync.sv",
    "rtl/iqe_clock_gate.sv",
    "rtl/iqe_sram_256x64.sv",
    "rtl/iqe_sram_64x256.sv",
    "rtl/iqe_capture.sv",
    "rtl/iqe_moment_multiplier.sv",
    "rtl/iqe_moment_lane.sv",
    "rtl/iqe_moment_array.sv",
    "rtl/iqe_accum.sv",
    "rtl/iqe_window.sv",
    "rtl/iqe_solver_multiplier.sv",
    "rtl/iqe_solver_divider.sv",
    "rtl/iqe_solver_datapath.sv",
    "rtl/iqe_solver_sequencer.sv",
    "rtl/iqe_solver.sv",
    "rtl/iqe_correction.sv",
    "rtl/iqe_regs_axi.sv",
    "rtl/iqe_regs_core.sv",
    "rtl/iqe_revision.sv",
    "rtl/iqe_regs.sv",
    "rtl/iqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [
    "IQE_REVISION=1"
  ],
  "bench": {
    "top": "iqe_tb",
    "files": [
      "tb/iqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window_k3",
      "+test=window_k0",
      "+test=resets +verilator+rand+reset+2",
      "+test=bursts",
      "+test=axi",
      "+test=solver"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iqe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/iqe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_interval_max_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Logic depth, balancing and duplication in and-inverter-graph synthesis"
    ]
  }
}