{
  "top": "tsu",
  "files": [
    "rtl/tsu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fp_add.sv",
    "rtl/fp_add_round.sv",
    "rtl/fp_from_int.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_snap.sv",
    "rtl/recip_seed.sv",
    "rtl/sram_1p_256x128.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tsu.sv",
    "rtl/tsu_config.sv",
    "rtl/tsu_dispatch.sv",
    "rtl/tsu_ingress.sv",
    "rtl/tsu_lane.sv",
    "rtl/tsu_plane_cache.sv",
    "rtl/tsu_planes.sv",
    "rtl/tsu_pos_buffer.sv",
    "rtl/tsu_project.sv",
    "rtl/tsu_recip.sv",
    "rtl/tsu_relay.sv",
    "rtl/tsu_setup.sv",
    "rtl/tsu_tri_out.sv",
    "rtl/tsu_tvc.sv",
    "rtl/tsu_xform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.901,
      "target_ns": 0.901
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=mono",
      "+test=idle",
      "+test=collide",
      "+test=rewrite",
      "+test=backpressure",
      "+test=reset",
      "+test=readstorm",
      "+test=cull",
      "+test=config",
      "+test=fill",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/tsu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_triangle_view",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
