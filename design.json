{
  "top": "chives_gbe",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "chives_gbe_tb", "files": ["tb/chives_gbe_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 5, "timescale": "1ns/1ps",
            "plusargs": ["+test=spread",
                         "+test=collide",
                         "+test=r10_clustered_48",
                         "+test=spill_storm_backpressure",
                         "+test=r9_alias",
                         "+test=r1_stale_directory",
                         "+test=r2_bounce_after_done",
                         "+test=r4_stream_barrier",
                         "+test=core_reset",
                         "+test=ring_reset",
                         "+test=r5_ring_during_core_reset",
                         "+test=ring_registers"]},
  "spec": "doc/specification.rst",
  "model": "model/gbe_ref.py",
  "macros": ["fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
