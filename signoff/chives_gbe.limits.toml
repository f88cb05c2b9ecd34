kind = "block"
kit = "asap7"
cells = 24000                      # twice the top's own 12,000 planned cells

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; each partition has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The replay SRAMs are the top's own macros; each slice brings its own run's
# power, which already counts 3 mW for each of its five SRAMs.
macro_mw = { fakeram7_64x256 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937                  # 1.067 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                    # 200 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_spread_rows_per_kcycle"
min = 995                          # one row per cycle when rows spread over the slices

[[goal]]
figure = "bench_collide_cycles_per_row"
max = 16                           # new keys colliding in one bucket
