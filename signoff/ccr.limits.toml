# Collective chunk router: the specification's limits

kind  = "block"
kit   = "asap7"
cells = 290000                     # twice the planned 145,000 (four banks)

[limits]
ir_drop_pct = 3                    # per rail, static

[routing]
top_layer        = "M7"            # signals M1 to M7
top_supply_layer = "M9"            # power M8 and M9

[power]
macro_mw.fakeregfile_128x64 = 1.2  # per SRAM, estimate

# core_clk, one clock, two modes
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# clock input, south edge
[[timing.port]]
name   = ["core_clk"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# ingress links, west edge, abutting link layer
[[timing.port]]
name      = ["ig_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# egress links, east edge
[[timing.port]]
name      = ["eg_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# error, status, reset and scan, south edge, to switch management
[[timing.port]]
name      = ["rst_n", "mgmt_*", "scan_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 8

# throughput, from the workload run
[[goal]]
figure = "bench_reduce_bank_pct"   # contributions per bank per cycle, percent
min    = 98

[[goal]]
figure = "bench_gather_link_pct"   # egress links busy in all-gather, percent
min    = 98

# latency without contention, cycles
[[goal]]
figure = "bench_gather_latency_cycles"
max    = 9

[[goal]]
figure = "bench_reduce_latency_cycles"
max    = 12

# outline frozen at RTL freeze: 175.446 x 228.150 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 40028.1
