kind = "block"
kit = "asap7"
cells = 36000                      # twice the planned 18,000 cells of the hash partition

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937                  # 1.067 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
max = 6900                         # 50% at RTL freeze: 2,954 um2 of cells on 5,908 um2 of rows, a strip about 21.6 x 315.9 um
