# Correlator partition at 128 lags: the specification's targets
kind = "block"
kit = "ihp-sg13g2"

# Partition cells: twice the 17,000 estimate, which the specification gives for 128 lags
cells = 34000

[limits]
# Static drop per rail inside the partition; the top holds the other 1.5% of 3%
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at the 48% starting utilization, scaled from the 120-lag partition's 1,149,246 um2
[[goal]]
figure = "die_area_um2"
max = 1240000

# Design rule decks, with the density rules on the filled layout
[decks]
density = true
