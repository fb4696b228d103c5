{
  "top": "bev_partition",
  "files": [
    "rtl/bev_pkg.sv",
    "rtl_1500/bev_sram_64x256.sv",
    "rtl_1500/bev_sram_128x64.sv",
    "rtl/bev_clock_gate.sv",
    "rtl/bev_clock_mux.sv",
    "rtl/bev_sync.sv",
    "rtl/bev_col_in.sv",
    "rtl/bev_col_buffer.sv",
    "rtl_1500/bev_mac_array.sv",
    "rtl_1500/bev_ray_writer.sv",
    "rtl/bev_ray_buffer.sv",
    "rtl_1500/bev_resampler.sv",
    "rtl/bev_angle_table.sv",
    "rtl/bev_part_regs.sv",
    "rtl_1500/bev_part_mbist.sv",
    "rtl_1500/bev_partition.sv"
  ],
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/bev_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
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
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bev_tb",
    "files": [
      "rtl_1500/bev_col_dist.sv",
      "rtl_1500/bev_rec_merge.sv",
      "rtl_1500/bev_apb_bridge.sv",
      "rtl_1500/bev_regs.sv",
      "rtl_1500/bev_mbist_ctrl.sv",
      "rtl_1500/bev_tap.sv",
      "rtl_1500/bev_reset_ctrl.sv",
      "rtl_1500/bev_pool.sv",
      "build/grade_1500/src/tb/bev_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "config": "flow/bev_partition_1500/config.mk",
    "sdc": [
      "constraints/bev_partition_1500.func.sdc"
    ]
  }
}
