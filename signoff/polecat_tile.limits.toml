kind = "block"
kit = "asap7"

# 26,000 cells estimated for a tile; the ceiling is twice that
cells = 52000

[limits]
# 3% per rail at 1.25 times full-occupancy power, 0.5% of it in the tile.
# Static drop scales with current, so at the workload's own power the tile keeps 0.4%.
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.926
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# outline at RTL freeze: 115.884 x 77.220 um, 1.5:1 at 57% starting utilisation
[[goal]]
figure = "die_area_um2"
min = 8948
max = 8949
