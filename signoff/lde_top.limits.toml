kind = "block"
kit = "asap7"
cells = 16000

[limits]
ir_drop_pct = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "send_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "rtx_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "adv_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 2.5

[[goal]]
figure = "bench_send_per_kcycle"
min = 1000

[[goal]]
figure = "bench_send_pair_per_kcycle"
min = 1000

[[goal]]
figure = "bench_ack_per_kcycle"
min = 250

[[goal]]
figure = "bench_adv_latency"
max = 12

[[goal]]
figure = "bench_rescan_cycles"
max = 8192

[[goal]]
figure = "die_area_um2"
max = 166000
