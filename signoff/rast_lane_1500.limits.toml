kind = "block"
kit = "asap7"
cells = 130000

[limits]
size_ratio = 1.0
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 4.29
fakeram7_128x64 = 3.22

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "die_area_um2"
max = 26170
