kind = "block"
kit = "asap7"
cells = 24000                       # twice the 12,000-instance estimate

[limits]
ir_drop_pct = 2.0                   # 2.5% of 0.7 V at 1.25 times the sustained workload's power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.1428

[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "mclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_col_util_min_pct"   # least column-command share of the eight channels, sustained workload
min = 85.0

[[goal]]
figure = "bench_max_idle_latency_cycles"   # L2 port to command port, idle channel with its row open
max = 12

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 400 x 250 um, partitions at 52% with 10 um channels and a 40 um spine
max = 100000.0
