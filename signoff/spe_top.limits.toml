kind = "block"
kit = "asap7"
# planned top-level logic is 30,000 cells; the ceiling is twice that
cells = 60000

# core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.711
uncertainty_ns = [0.010, 0.020]

# fabric clock, functional
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# link ingress; link_ready takes the same budget as the inputs
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# axi4 write master; its inputs take the same budget as the outputs
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# ahb-lite slave on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the 2% static drop is shared: 1.6% at the top, 0.4% in a partition
[limits]
ir_drop_pct = 1.6

# 2 mW for each active SRAM
[power]
macro_mw = { fakeram_256x64 = 2.0 }

# sustained link rate: one beat a cycle
[[goal]]
figure = "bench_link_beats_per_kcycle"
min = 990

# die outline at RTL freeze: the partitions at 62% start utilization and the top's regions, 846.72 x 267.03 um
[[goal]]
figure = "die_area_um2"
max = 226100
