{
  "top": "fringe_tracker",
  "files": [
    "build/l4a/src/rtl/ft_sync.sv",
    "build/l4a/src/rtl/ft_reset_sync.sv",
    "build/l4a/src/rtl/ft_clock_gate.sv",
    "build/l4a/src/rtl/ft_sram_256x48.sv",
    "build/l4a/src/rtl/ft_sram_512x32.sv",
    "build/l4a/src/rtl/ft_sram_256x32.sv",
    "build/l4a/src/rtl/ft_stream_in.sv",
    "build/l4a/src/rtl/ft_accum_bank.sv",
    "build/l4a/src/rtl/ft_accum.sv",
    "build/l4a/src/rtl/ft_sweep.sv",
    "build/l4a/src/rtl/ft_lane.sv",
    "build/l4a/src/rtl/ft_estimator.sv",
    "build/l4a/src/rtl/ft_loop.sv",
    "build/l4a/src/rtl/ft_host.sv",
    "build/l4a/src/rtl/ft_host_cdc.sv",
    "build/l4a/src/rtl/ft_mbist.sv",
    "build/l4a/src/rtl/ft_tap.sv",
    "build/l4a/src/rtl/fringe_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "fringe_tracker_tb",
    "files": [
      "tb/ft_tb_protocol.sv",
      "tb/ft_tb_boundary_register.sv",
      "tb/fringe_tracker_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload_l4",
      "+test=workload +case=full_range",
      "+test=workload +case=workload_baseline",
      "+test=workload +case=workload_channel",
      "+test=fringe +case=fringe_edge",
      "+test=overrun",
      "+test=stream_errors",
      "+test=backpressure",
      "+test=resets +verilator+rand+reset+2",
      "+test=access",
      "+test=mbist",
      "+test=tap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fringe_tracker.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "latency_tail_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
