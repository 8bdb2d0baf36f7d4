# Bidasoa-ROC partition: the specification's limits.
# Port budgets follow from the top and stand in the partition's own configuration.

kind = "block"
kit = "ihp-sg13g2"

# Planned size, as a ceiling: twice the partition's estimate of 15,000 cells.
cells = 30000

[limits]
# 3% per rail, shared with the top (1.5% each).
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Scan shift at 25 MHz from the clk_core pin.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# Outline at RTL freeze: the partition's cells and macros at 54% of its core,
# with the margin ring, to within the rounding of rows and sites.
[[goal]]
figure = "die_area_um2"
min = 770000
max = 790000
