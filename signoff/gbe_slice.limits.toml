kind = "block"
kit = "asap7"
cells = 40000                      # twice the planned 20,000 cells of one slice

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 3.0 }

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
max = 20300                        # 52% at RTL freeze: 6,007 um2 of cells on 11,552 um2 of rows, five SRAMs and halos, 156.3 x 129.9 um
