{
  "top": "chives_gbe",
  "files": ["rtl/common/gbe_icg.sv",
            "rtl/common/gbe_sync.sv",
            "rtl/common/gbe_ram_64x256.sv",
            "rtl/common/gbe_ram_256x128.sv",
            "rtl/hash/gbe_hash_skid.sv",
            "rtl/hash/gbe_hash_select.sv",
            "rtl/hash/gbe_hash_crc.sv",
            "rtl/hash/gbe_hash_output.sv",
            "rtl/hash/gbe_hash.sv",
            "rtl/slice/gbe_slice_queue.sv",
            "rtl/slice/gbe_slice_compare.sv",
            "rtl/slice/gbe_slice_decide.sv",
            "rtl/slice/gbe_slice_insert.sv",
            "rtl/slice/gbe_slice_accumulate.sv",
            "rtl/slice/gbe_slice_drain.sv",
            "rtl/slice/gbe_slice_result.sv",
            "rtl/slice/gbe_slice.sv",
            "rtl/top/gbe_top_reset.sv",
            "rtl/top/gbe_top_tracker.sv",
            "rtl/top/gbe_top_merge_pair.sv",
            "rtl/top/gbe_top_egress.sv",
            "rtl/top/gbe_top_stream.sv",
            "rtl/top/gbe_top_config.sv",
            "rtl/top/gbe_top_status.sv",
            "rtl/top/gbe_top_ring_node.sv",
            "rtl/top/chives_gbe.sv"],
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
  "macros": ["fakeram7_64x256", "fakeram_256x128", "gbe_hash", "gbe_slice"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
