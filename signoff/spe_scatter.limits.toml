kind = "block"
kit = "asap7"
# planned partition size is 70,000 cells at 8 lanes; the ceiling is twice that
cells = 140000

# core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.711
uncertainty_ns = [0.010, 0.020]

# scan shift at 200 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.020]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the 2% static drop is shared: 1.6% at the top, 0.4% in a partition
[limits]
ir_drop_pct = 0.4

# 2 mW for each active SRAM
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_128x64 = 2.0 }

# partition outline at RTL freeze: 62% start utilization, 157.68 x 216 um
[[goal]]
figure = "die_area_um2"
max = 34059
