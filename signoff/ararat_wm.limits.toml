# Ararat-WM wave manager, flat block in ASAP7. These are the specification's limits.
# First stepping: core clock 1.15 GHz at the slow corner (SS, 0.63 V, 100 C), 5% OCV,
# hold also at FF. The 1.2 GHz timing ECO adds its own tighter clock entry.
kind = "block"
kit = "asap7"

# Ceiling: twice the specification's estimate of 80,000 cells.
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Macro power assumed by the specification
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x128 = 3.0

[timing]
# Longest bound on an asynchronous input (the two reset pins): one core period
max_delay_ns = 0.8695

# Clocks. Scan shift binds first, so the functional periods never apply to it.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# AXI4-Lite clock: the core clock divided by two outside the block, phase-aligned
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.739
uncertainty_ns = [0.008, 0.025]

# Core clock, 1.15 GHz
[[timing.clock]]
name = ["*"]
period_ns = 0.8695
uncertainty_ns = [0.008, 0.025]

# Ports. External delay as a share of the period of the port's own clock.
# Traversal return, west edge
[[timing.port]]
name = ["trv_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Wave arrival from the sequencer, east edge
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Issue to the sequencer, east edge
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Register-file write-back, east edge; the register file sits across the compute unit
[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# AXI4-Lite register port, south edge, against axi_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every other port in functional mode (scan pins, resets' drivers)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan shift at 100 MHz: every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_ingest_lanes_per_kcycle"
min = 4000

[[goal]]
figure = "bench_decisions_per_kcycle"
min = 1000

[[goal]]
figure = "bench_writeback_burst_lanes_per_kcycle"
min = 8000

[[goal]]
figure = "bench_decision_latency_cycles"
max = 10

# Outline, set at RTL freeze from 60% utilization at 1.6:1 (core 259.20 x 162.00 um,
# die 263.52 x 166.32 um). It never grows.
[[goal]]
figure = "die_area_um2"
max = 43829
