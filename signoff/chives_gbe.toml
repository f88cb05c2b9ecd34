include = ["signoff/chives_gbe.limits.toml", "signoff/chives_gbe_$partitions.toml"]
design = "build/eco/dispatch_credit/design.json"

# The partitions enter as their layout views, or by name alone for an early
# run before those views exist (-D partitions=rtl).
[vars]
partitions = "views"

[files]
synth = "build/chives_gbe/synth/chives_gbe.v"
def = "build/chives_gbe/flow/results/asap7/chives_gbe/base/6_final.def"
gds = "build/chives_gbe/flow/results/asap7/chives_gbe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chives_gbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chives_gbe_shift.sdc"]

# Ring handshake against its interface's clock and budget
[[timing.port]]
name = "ring_in_ready"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_ready"
modes = ["func"]
input_ns = [0.0, 2.5]

# Scan ports in functional mode, the partitions' 550 ps less 350 ps of wire
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.200]

# Shift budgets, 3 ns of the 10 ns shift cycle on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_config.acknowledge", "u_status.request_toggle", "u_status.acknowledge_toggle", "u_reset.ring_reset"]
reason = "configuration request and acknowledge, the status snapshot toggles, and the ring reset into the core domain, where it resets the core side of the status snapshot handshake"

[[crossing]]
scheme = "qualified"
from = ["u_config.copy", "u_status.hold"]
reason = "configuration copy and status snapshot, held while their toggle passes the synchronizer"

[[crossing]]
scheme = "static"
from = ["u_slice*.result_payload[105]", "u_slice*.result_payload[106]", "u_slice*.result_payload[107]", "u_slice*.result_payload[108]", "u_slice*.result_payload[109]", "u_slice*.result_payload[110]", "u_slice*.result_payload[111]", "u_slice*.result_payload[112]", "u_slice*.result_payload[113]", "u_slice*.result_payload[114]", "u_slice*.result_payload[115]", "u_slice*.result_payload[116]", "u_slice*.result_payload[117]", "u_slice*.result_payload[118]", "u_slice*.result_payload[119]", "u_slice*.result_payload[120]", "u_slice*.result_payload[121]", "u_slice*.result_payload[122]", "u_slice*.result_payload[123]", "u_slice*.result_payload[124]", "u_slice*.result_payload[125]", "u_slice*.result_payload[126]", "u_slice*.result_payload[127]"]
reason = "spare accumulator bits 127:105 are tied to 0 inside the slice, so its timing view gives them no clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# Committed views against the hand-off views just built
[[rebuilt]]
committed = "views/base/chives_gbe/chives_gbe.lef"
built = "build/handoff/base/chives_gbe/chives_gbe.lef"

[[rebuilt]]
committed = "views/base/chives_gbe/chives_gbe_*.lib"
built = "build/handoff/base/chives_gbe/chives_gbe_*.lib"
