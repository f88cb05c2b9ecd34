include = "signoff/gbe_slice.limits.toml"
design = "build/eco/dispatch_credit/gbe_slice.json"

# The base revision's slice is the dispatch credit as an ECO on the routed
# base that make rebuilds: the netlist synthesized from the patched copy, and
# the routed slice with the change.
[files]
synth = "build/eco/dispatch_credit/tree/build/gbe_slice/synth/gbe_slice.v"
def = "build/eco/dispatch_credit/gbe_slice/gbe_slice.def"
gds = "build/eco/dispatch_credit/gbe_slice/gbe_slice.gds"

[frozen]
start = "build/gbe_slice/final/gbe_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_queue.ready_older*", "u_queue.left_before*"]
reason = "the two grant registers are the change's new flops; each joins the clock leaf of the nearest ready register, and the tree keeps its buffers"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/gbe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbe_slice_shift.sdc"]

# The engine's bench from the patched copy, with the four slices inside the
# engine, counts in a plain run as a second bench of the slice; a release
# counts the slice's own bench alone.
[[extra_bench]]
top = "chives_gbe_tb"
timescale = "1ns/1ps"
files = [
  "build/eco/dispatch_credit/tree/rtl/common/gbe_sync.sv",
  "build/eco/dispatch_credit/tree/rtl/hash/gbe_hash_skid.sv",
  "build/eco/dispatch_credit/tree/rtl/hash/gbe_hash_select.sv",
  "build/eco/dispatch_credit/tree/rtl/hash/gbe_hash_crc.sv",
  "build/eco/dispatch_credit/tree/rtl/hash/gbe_hash_output.sv",
  "build/eco/dispatch_credit/tree/rtl/hash/gbe_hash.sv",
  "build/eco/dispatch_credit/tree/rtl/top/gbe_top_reset.sv",
  "build/eco/dispatch_credit/tree/rtl/top/gbe_top_tracker.sv",
  "build/eco/dispatch_credit/tree/rtl/top/gbe_top_merge_pair.sv",
  "build/eco/dispatch_credit/tree/rtl/top/gbe_top_egress.sv",
  "build/eco/dispatch_credit/tree/rtl/top/gbe_top_stream.sv",
  "build/eco/dispatch_credit/tree/rtl/top/gbe_top_config.sv",
  "build/eco/dispatch_credit/tree/rtl/top/gbe_top_status.sv",
  "build/eco/dispatch_credit/tree/rtl/top/gbe_top_ring_node.sv",
  "build/eco/dispatch_credit/tree/rtl/top/chives_gbe.sv",
  "build/eco/dispatch_credit/tree/tb/chives_gbe_tb.sv",
]
plusargs = [
  "+test=spread",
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
  "+test=ring_registers",
]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Partition budgets, derived in the constraints note
[[timing.port]]
name = "rst_sync"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "dispatch_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.450]                # result_ready, the only input, 100 ps inside the bus's budget
output_ns = [0.0, 0.550]

[[timing.port]]
name = "resolve_*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "insert_*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.550]

# Shift budgets, 5 ns of the 10 ns shift cycle on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "constant_output"
names = ["result_payload[105]", "result_payload[106]", "result_payload[107]", "result_payload[108]", "result_payload[109]", "result_payload[110]", "result_payload[111]", "result_payload[112]", "result_payload[113]", "result_payload[114]", "result_payload[115]", "result_payload[116]", "result_payload[117]", "result_payload[118]", "result_payload[119]", "result_payload[120]", "result_payload[121]", "result_payload[122]", "result_payload[123]", "result_payload[124]", "result_payload[125]", "result_payload[126]", "result_payload[127]"]
reason = "spare accumulator bits 127:105 read 0 in this revision"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# Committed views against the hand-off views just built
[[rebuilt]]
committed = "views/base/gbe_slice/gbe_slice.lef"
built = "build/handoff/base/gbe_slice/gbe_slice.lef"

[[rebuilt]]
committed = "views/base/gbe_slice/gbe_slice_*.lib"
built = "build/handoff/base/gbe_slice/gbe_slice_*.lib"
