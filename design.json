{
  "top": "moc",
  "files": [
    "rtl/moc_pkg.sv",
    "rtl/moc_reset.sv",
    "rtl/moc_rx.sv",
    "rtl/moc_tstage.sv",
    "rtl/moc_bitmap.sv",
    "rtl/moc_wgctl.sv",
    "rtl/moc_psum.sv",
    "rtl/moc_rewrite.sv",
    "rtl/moc_xbus.sv",
    "rtl/moc_pack.sv",
    "rtl/moc_clock_gate.sv",
    "rtl/moc_select_buffer.sv",
    "rtl/moc_head_select.sv",
    "rtl/moc_ring_select.sv",
    "rtl/moc_ring.sv",
    "rtl/moc_sram_stage.sv",
    "rtl/moc_sram_remap.sv",
    "rtl/moc_sram_ring.sv",
    "rtl/moc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "moc_tb",
    "files": [
      "tb/moc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=rpv_config",
      "+test=limits",
      "+test=adversarial",
      "+test=short_after_long",
      "+test=last_beat_marks",
      "+test=reset_sweep",
      "+test=short_records",
      "+test=reset_mid_triangles",
      "+test=full_ring",
      "+test=cull"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/moc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orfs/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wg_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}