include = "signoff/gbe_hash.limits.toml"
design = "designs/gbe_hash.json"

[files]
synth = "build/gbe_hash/synth/gbe_hash.v"
def = "build/gbe_hash/flow/results/asap7/gbe_hash/base/6_final.def"
gds = "build/gbe_hash/flow/results/asap7/gbe_hash/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gbe_hash_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbe_hash_shift.sdc"]

# The SRAMs of the rest of the engine, for the top's bench
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Partition budgets, derived in the constraints note
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.615]            # the top's 610 ps ingress budget and 5 ps of its wire
output_ns = [0.0, 0.615]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "rst_sync"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "hash_*"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# Committed views against the hand-off views just built
[[rebuilt]]
committed = "views/base/gbe_hash/gbe_hash.lef"
built = "build/handoff/base/gbe_hash/gbe_hash.lef"

[[rebuilt]]
committed = "views/base/gbe_hash/gbe_hash_*.lib"
built = "build/handoff/base/gbe_hash/gbe_hash_*.lib"

# The ECO revision takes the frozen partition, so its committed views are
# held to the base's build, which this run finds before the ECO revision's
# hand-off views exist.
[[rebuilt]]
committed = "views/eco/gbe_hash/gbe_hash.lef"
built = "build/handoff/base/gbe_hash/gbe_hash.lef"

[[rebuilt]]
committed = "views/eco/gbe_hash/gbe_hash_*.lib"
built = "build/handoff/base/gbe_hash/gbe_hash_*.lib"
