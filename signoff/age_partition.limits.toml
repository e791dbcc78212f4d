# ----------------------------------------------------------------------------
# age_partition.limits.toml
# Sign-off limits of one aging partition
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 46000                       # twice the planned 23,000

[limits]
ir_drop_pct = 1.0                   # partition share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram7_64x256 = 2.5 }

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
# Outline
# ----------------------------------------------------------------------------

# Base netlist at 52% utilization: 4,452 um2 of placed cells and taps over a
# core less 5,359 um2 of macros needs 13,921 um2 of core, about 14,500 um2 of
# die, so the drop's 8% lands at 56%. The band is about 51.7% to 52.2%.
[[goal]]
figure = "die_area_um2"
min    = 14460
max    = 14540
