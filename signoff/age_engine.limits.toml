# ----------------------------------------------------------------------------
# age_engine.limits.toml
# Sign-off limits of the aging engine top
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 26000                       # twice the planned 13,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                   # top share of the 3% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8889             # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Pipes adjoin the partitions
[[timing.port]]
name      = ["pipe*_hit_*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]

[[timing.port]]
name      = ["pipe*_del_*"]
modes     = ["func"]
output_ns = [0.0, 0.355]

# Learn engine sits farther off
[[timing.port]]
name      = ["learn_*", "notify_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# One sweep pass with no delete back-pressure
[[goal]]
figure = "bench_pass_cycles"
max    = 1024

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Eight partitions at the 52% outline, the spine and the margins
[[goal]]
figure = "die_area_um2"
max    = 146950
