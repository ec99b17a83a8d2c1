# ------------------------------------------------------------------
# mxu_tile.limits.toml : specification limits of the hardened tile
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned 28,000 cells
cells = 56000

# Tile share of the 3% static drop
[limits]
ir_drop_pct = 0.75

# M6 and above belong to the cluster
[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# Compute clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Frozen outline: 86.400 um square, from 58% starting utilization of the
# scan netlist
[[goal]]
figure = "die_area_um2"
max    = 7465
