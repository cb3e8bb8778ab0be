{
  "top": "lichen_chip",
  "files": [
    "rtl/sync_2ff.v", "rtl/reset_sync.v", "rtl/clock_gate.v", "rtl/clock_mux.v", "rtl/test_mux.v",
    "rtl/sram_hitmap.v", "rtl/sram_segment.v",
    "rtl/hit_rx.v", "rtl/hit_accum.v", "rtl/clusterer.v", "rtl/hitmap_store.v",
    "rtl/window_read.v", "rtl/seed_lane.v", "rtl/crossbar.v", "rtl/segment_builder.v",
    "rtl/out_fifo.v", "rtl/seg_tx.v", "rtl/flag_out.v",
    "rtl/jtag_tap.v", "rtl/boundary_scan.v", "rtl/config_regs.v", "rtl/mbist.v",
    "rtl/lichen_core.v", "rtl/lichen_analog.v", "rtl/lichen_chip.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "hit_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lichen_tb",
    "files": ["model/ref_model.sv", "tb/lichen_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/tap_vectors.txt"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload", "+test=dense", "+test=burst", "+test=seeds", "+test=two_pass_runs", "+test=duplicates",
      "+test=tags", "+test=resets", "+test=resets_tap", "+test=mbist", "+test=tap_vectors", "+test=peak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "lichen_analog"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/lichen_chip.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
