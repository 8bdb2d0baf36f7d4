# Bidasoa-ROC block, top level: the specification's limits.
# Levels, modes, clock names and port prefixes follow the architecture.

kind = "block"
kit = "ihp-sg13g2"

# Planned size, as a ceiling: twice the top's own estimate of 13,000 cells.
cells = 26000

[limits]
# 3% per rail, shared with the partition (1.5% each).
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks. The first entry that matches binds for each key.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.1429

[[timing.clock]]
name = ["clk_word*"]
modes = ["func"]
period_ns = 14.2858

[[timing.clock]]
name = ["clk_col*"]
modes = ["func"]
period_ns = 28.5716

# The 160 MHz grade, signed off on the same layout.
[[timing.clock]]
name = ["clk_core"]
modes = ["func160"]
period_ns = 6.25

[[timing.clock]]
name = ["clk_word*"]
modes = ["func160"]
period_ns = 12.5

[[timing.clock]]
name = ["clk_col*"]
modes = ["func160"]
period_ns = 25.0

[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "func160"]
period_ns = 100.0

# Scan shift at 25 MHz from the clk_core pin.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# Ports. Array and serializer budgets count from the forwarded clock at its pin.
[[timing.port]]
name = ["adc_*"]
modes = ["func", "func160"]
input_ns = [2.0, 11.4]
against = "pin"

[[timing.port]]
name = ["array_*"]
modes = ["func", "func160"]
output_ns = [0.0, 11.4]
against = "pin"

[[timing.port]]
name = ["lane_*"]
modes = ["func", "func160"]
output_ns = [-1.0, 6.4]
against = "pin"

[[timing.port]]
name = ["ring_*"]
modes = ["func", "func160"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]
against = "pin"

# Throughput and row latency, from the testbench's sustained workload.
[[goal]]
figure = "bench_samples_per_core_cycle"
min = 2.0

[[goal]]
figure = "bench_row_latency_cycles"
max = 28

# Outline at RTL freeze: four partitions at 54% in an 8:1 block.
[[goal]]
figure = "die_area_um2"
min = 3720000
max = 3880000
