include = ["signoff/chives_gbe.limits.toml", "signoff/chives_gbe_eco_views.toml"]
name = "chives_gbe-eco"
design = "build/eco/revision/design.json"

# The ECO revision's slice comes from its own change (make eco-layout-saturating_sum).
# -D slice_views=build/chives_gbe/views/gbe_slice runs the top against the
# frozen slice instead.
[vars]
slice_views = "build/eco/saturating_sum/gbe_slice"

[files]
synth = "build/eco/spill_counter/tree/build/chives_gbe/synth/chives_gbe.v"
def = "build/chives_gbe/flow/results/asap7/chives_gbe/spill_counter/6_final.def"
gds = "build/chives_gbe/flow/results/asap7/chives_gbe/spill_counter/6_final.gds"

[frozen]
start = "build/chives_gbe/flow/results/asap7/chives_gbe/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_status.spill_arena*", "u_status.hold[82]*", "u_status.hold[83]*", "u_status.hold[84]*",
          "u_status.hold[85]*", "u_status.hold[86]*", "u_status.hold[87]*", "u_status.hold[88]*",
          "u_status.hold[89]*", "u_status.hold[90]*", "u_status.hold[91]*", "u_status.hold[92]*",
          "u_status.hold[93]*", "u_status.hold[94]*", "u_status.hold[95]*", "u_status.hold[96]*",
          "u_status.hold[97]*", "u_status.copy[82]*", "u_status.copy[83]*", "u_status.copy[84]*",
          "u_status.copy[85]*", "u_status.copy[86]*", "u_status.copy[87]*", "u_status.copy[88]*",
          "u_status.copy[89]*", "u_status.copy[90]*", "u_status.copy[91]*", "u_status.copy[92]*",
          "u_status.copy[93]*", "u_status.copy[94]*", "u_status.copy[95]*", "u_status.copy[96]*",
          "u_status.copy[97]*"]
reason = "the spill counter's 16 flops and the 16 bits that it adds to the status snapshot on each side of the crossing are new sinks of existing clock leaves"

[[goal]]
figure = "cells_added"
max = 200                          # the specification's ECO limit for the top

[[goal]]
figure = "cells_moved"
max = 200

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
committed = "views/eco/chives_gbe/chives_gbe.lef"
built = "build/handoff/eco/chives_gbe/chives_gbe.lef"

[[rebuilt]]
committed = "views/eco/chives_gbe/chives_gbe_*.lib"
built = "build/handoff/eco/chives_gbe/chives_gbe_*.lib"
