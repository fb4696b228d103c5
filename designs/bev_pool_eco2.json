{
  "top": "bev_pool",
  "files": [
    "build/bev_pool_eco2/src/rtl/bev_pkg.sv",
    "build/bev_pool_eco2/src/rtl/bev_sram_64x256.sv",
    "build/bev_pool_eco2/src/rtl/bev_sram_128x64.sv",
    "build/bev_pool_eco2/src/rtl/bev_clock_gate.sv",
    "build/bev_pool_eco2/src/rtl/bev_clock_mux.sv",
    "build/bev_pool_eco2/src/rtl/bev_sync.sv",
    "build/bev_pool_eco2/src/rtl/bev_col_in.sv",
    "build/bev_pool_eco2/src/rtl/bev_col_buffer.sv",
    "build/bev_pool_eco2/src/rtl/bev_mac_array.sv",
    "build/bev_pool_eco2/src/rtl/bev_ray_writer.sv",
    "build/bev_pool_eco2/src/rtl/bev_ray_buffer.sv",
    "build/bev_pool_eco2/src/rtl/bev_resampler.sv",
    "build/bev_pool_eco2/src/rtl/bev_angle_table.sv",
    "build/bev_pool_eco2/src/rtl/bev_part_regs.sv",
    "build/bev_pool_eco2/src/rtl/bev_part_mbist.sv",
    "build/bev_pool_eco2/src/rtl/bev_partition.sv",
    "build/bev_pool_eco2/src/rtl/bev_col_dist.sv",
    "build/bev_pool_eco2/src/rtl/bev_rec_merge.sv",
    "build/bev_pool_eco2/src/rtl/bev_apb_bridge.sv",
    "build/bev_pool_eco2/src/rtl/bev_regs.sv",
    "build/bev_pool_eco2/src/rtl/bev_mbist_ctrl.sv",
    "build/bev_pool_eco2/src/rtl/bev_tap.sv",
    "build/bev_pool_eco2/src/rtl/bev_reset_ctrl.sv",
    "build/bev_pool_eco2/src/rtl/bev_pool.sv"
  ],
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/bev_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "bev_partition"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "lane_cycles_per_column",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "shift_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk2",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bev_tb",
    "files": [
      "build/bev_pool_eco2/src/tb/bev_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=regs",
      "+test=resets",
      "+test=errors",
      "+test=bist",
      "+test=shift",
      "+test=power_on",
      "+test=bist_faults +stuck_cells"
    ]
  },
  "flow": {
    "config": "flow/bev_pool/config.mk",
    "sdc": [
      "constraints/bev_pool_eco1.func.sdc"
    ]
  }
}
