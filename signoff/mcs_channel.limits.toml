kind = "block"
kit = "asap7"
cells = 48000                       # twice the 24,000-instance estimate

[limits]
ir_drop_pct = 0.4                   # 0.5% of 0.7 V at 1.25 times the sustained workload's power

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 1.1428

[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "mclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 90 x 100 um, 52% of the synthesized cells and both SRAMs
max = 9000.0
