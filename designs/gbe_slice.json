{
  "top": "gbe_slice",
  "files": [
    "rtl/common/gbe_icg.sv",
    "rtl/common/gbe_ram_64x256.sv",
    "rtl/common/gbe_ram_256x128.sv",
    "rtl/slice/gbe_slice_queue.sv",
    "rtl/slice/gbe_slice_compare.sv",
    "rtl/slice/gbe_slice_decide.sv",
    "rtl/slice/gbe_slice_insert.sv",
    "rtl/slice/gbe_slice_accumulate.sv",
    "rtl/slice/gbe_slice_drain.sv",
    "rtl/slice/gbe_slice_result.sv",
    "rtl/slice/gbe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_sync",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "gbe_slice_tb",
    "files": [
      "tb/gbe_slice_port_monitor.sv",
      "tb/gbe_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=mixed_keys",
      "+test=full_bucket",
      "+test=drain_walk",
      "+test=full_arena",
      "+test=held_results",
      "+test=aliases",
      "+test=replays",
      "+test=back_to_back",
      "+test=reset_in_traffic",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
