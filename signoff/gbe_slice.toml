include = "signoff/gbe_slice.limits.toml"
design = "designs/gbe_slice.json"

[files]
synth = "build/gbe_slice/synth/gbe_slice.v"
def = "build/gbe_slice/flow/results/asap7/gbe_slice/base/6_final.def"
gds = "build/gbe_slice/flow/results/asap7/gbe_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gbe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbe_slice_shift.sdc"]

# The slice's own bench drives its partition ports and checks their rules
# there, which the engine's bench cannot do from outside the engine.
[[extra_bench]]
top = "gbe_slice_tb"
files = ["tb/gbe_slice_port_monitor.sv", "tb/gbe_slice_tb.sv"]
plusargs = ["+test=slice_ports"]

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
names = ["result_payload[105]", "result_payload[106]", "result_payload[107]", "result_payload[108]", "result_payload[109]", "result_payload[11*]", "result_payload[12*]"]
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
