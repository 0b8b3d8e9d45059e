# Lucanid-TME limits, functional ECO on the routed base

kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 cells
cells = 100000

[timing]

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.30
uncertainty_ns = [0.008, 0.039]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# headers, west neighbour
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# host stream, north neighbour on host_clk
[[timing.port]]
name = ["post_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# match results, receive DMA to the east
[[timing.port]]
name = ["match_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# exceptions, firmware to the north
[[timing.port]]
name = ["exc_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# scan and other ports
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# macro power at 800 MHz
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeram7_256x32 = 1.5, fakeregfile_128x64 = 2.0 }

# throughput and latency from the bench
[[goal]]
figure = "bench_relaxed_ops_per_kcycle"
min = 500.0

[[goal]]
figure = "bench_strict_cycles_per_entry"
max = 2.0

[[goal]]
figure = "bench_relaxed_latency_cycles"
max = 7.0

# outline fixed at RTL freeze: 48% utilization at about 1.5:1, core 301.54 x 203.04 um inside a 2.16 um ring (63,423 um2)
[[goal]]
figure = "die_area_um2"
max = 63500.0
