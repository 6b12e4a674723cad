kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 2.0

[[goal]]
figure = "die_area_um2"
max = 23800
