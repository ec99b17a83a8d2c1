# ------------------------------------------------------------------
# mxu_cluster.limits.toml : specification limits of the cluster top
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned 12,000 cells of the top's own logic
cells = 24000

# Cluster share of the 3% static drop, supply points to tile pins
[limits]
ir_drop_pct = 2.25

# M8 and M9 carry power only
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Compute clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

# Ring clock, asynchronous to clk
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets. Every port of an interface, tready included, takes that
# interface's figure, counted from the mean clock arrival at the registers.

# Activation inputs, west
[[timing.port]]
name      = "s_act*"
modes     = ["func"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Weight inputs, north
[[timing.port]]
name      = "s_wgt*"
modes     = ["func"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Results, south
[[timing.port]]
name      = "m_res*"
modes     = ["func"]
input_ns  = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Register ring, on ring_clk
[[timing.port]]
name      = "ring_in*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_out*"
modes     = ["func"]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Drive and load of every other port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput from the cluster workload
[[goal]]
figure = "bench_macs_per_cycle_mxfp8"
min    = 256

[[goal]]
figure = "bench_macs_per_cycle_mxfp6"
min    = 341

[[goal]]
figure = "bench_macs_per_cycle_mxfp4"
min    = 512

# Frozen outline: 387.072 x 421.200 um, the 4 x 4 tile grid with its
# channels, margins and south strip
[[goal]]
figure = "die_area_um2"
max    = 163035
