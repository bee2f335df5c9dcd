# zcull_tile: the quadrant tile partition of Johor-ZCULL
kind = "block"
kit = "asap7"
cells = 56000                      # ceiling: twice the planned 28,000 cells

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 2% static drop per rail

[routing]
top_layer = "M5"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the tile's outline at the specification's 60% utilization, set at RTL freeze
# (9,596 um2 then); no more than 1% of growth from it
[[goal]]
figure = "die_area_um2"
max = 9700
