{
  "top": "gbe_hash",
  "files": [
    "rtl/common/gbe_icg.sv",
    "rtl/hash/gbe_hash_skid.sv",
    "rtl/hash/gbe_hash_select.sv",
    "rtl/hash/gbe_hash_crc.sv",
    "rtl/hash/gbe_hash_output.sv",
    "rtl/hash/gbe_hash.sv"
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
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
