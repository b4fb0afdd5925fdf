kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.5              # static drop per rail

[routing]
top_layer = "M7"               # signal and clock routing on M1 to M7

# CLOCKS
# The register clock comes first: the first entry that matches binds.
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["client*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_read_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_read_hits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_write_hits_per_kcycle"
min = 500

[[goal]]
figure = "bench_fill_lines_per_kcycle"
min = 125

[[goal]]
figure = "bench_writeback_lines_per_kcycle"
min = 125

# OUTLINE
# Fixed at RTL freeze: a die of 336.96 x 211.41 um (1.59:1), whose core holds the
# freeze netlist, its taps and the macros at 46% utilization.
[[goal]]
figure = "die_area_um2"
min = 71230
max = 71240

# MACRO POWER FOR IR DROP
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_2048x39 = 1.2
macro_mw.fakeram7_64x21 = 0.5
