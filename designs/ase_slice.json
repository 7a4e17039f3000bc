{
  "top": "ase_slice",
  "files": [
    "rtl/common/ase_pkg.sv",
    "rtl/common/ase_clock_gate.sv",
    "rtl/common/ase_reset_sync.sv",
    "rtl/common/ase_sram_256x128.sv",
    "rtl/common/ase_sram_256x64.sv",
    "rtl/slice/ase_directory_unit.sv",
    "rtl/slice/ase_find_first.sv",
    "rtl/slice/ase_hazard_tracker.sv",
    "rtl/slice/ase_ingress_queue.sv",
    "rtl/slice/ase_init_sweep.sv",
    "rtl/slice/ase_inline_unit.sv",
    "rtl/slice/ase_issue_control.sv",
    "rtl/slice/ase_op_pipeline.sv",
    "rtl/slice/ase_probe_pipeline.sv",
    "rtl/slice/ase_rehash_engine.sv",
    "rtl/slice/ase_response_queue.sv",
    "rtl/slice/ase_run_allocator.sv",
    "rtl/slice/ase_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ase_tb",
    "files": [
      "rtl/common/ase_sync.sv",
      "rtl/top/ase_clamp.sv",
      "rtl/top/ase_config.sv",
      "rtl/top/ase_dispatch.sv",
      "rtl/top/ase_dma_stage.sv",
      "rtl/top/ase_ingress.sv",
      "rtl/top/ase_lane_decode.sv",
      "rtl/top/ase_local_queue.sv",
      "rtl/top/ase_merge.sv",
      "rtl/top/ase_power_seq.sv",
      "rtl/top/ase_response_buffer.sv",
      "rtl/top/ase_top.sv",
      "tb/ase_ref_model.sv",
      "tb/ase_scoreboard.sv",
      "tb/ase_stimulus.sv",
      "tb/ase_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=basic",
      "+test=growth",
      "+test=hazard",
      "+test=config",
      "+test=reset",
      "+test=power",
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ase_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/ase_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
