# ----------------------------------------------------------------------------
# age_engine_confirm.toml
# Sign-off of the final drop's top, inside the base's outline
# ----------------------------------------------------------------------------

include = ["signoff/age_engine.limits.toml", "signoff/age_engine.common.toml"]
design  = "designs/age_engine_confirm.json"

# The timing audit of the top (clocks, sdc, constrained, exceptions) runs
# one timer for about 40 minutes alone and did not end within the default
# hour beside the other checks, so every time-out is doubled.
patience = 2

# The drop is built in its own folder from the patched sources; the base's
# layouts stay in theirs.
[vars]
build = "build/confirm"
base  = "build"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "$build/age_engine/synth.v"
def   = "$build/age_engine/8_final.def"
gds   = "$build/age_engine/8_final.gds"

# ----------------------------------------------------------------------------
# Frozen floorplan
# ----------------------------------------------------------------------------

# The start is the base's floorplan after its supply grid, less its unplaced
# netlist (make confirm-frozen): the outline, pins, macros, taps and supply
# grid that the drop keeps.
[frozen]
start  = "$base/age_engine/frozen_start.def"
keep   = ["outline", "pins", "pin_order", "placement"]
reason = "the final drop is rebuilt inside the base's outline, pin plan, macro placements and power grid"

# ----------------------------------------------------------------------------
# Goals of the drop
# ----------------------------------------------------------------------------

# With confirmation on at the window's maximum and a quarter of words
# expiring, worst aligned across two passes
[[goal]]
figure = "bench_confirm_pass_cycles"
max    = 1280

# ----------------------------------------------------------------------------
# Clock domain crossings of the drop
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_window_crossing.send_toggle"]
to     = ["u_ring_node.u_window_crossing.u_toggle_sync.first_stage"]
reason = "confirmation window toggle of the ring domain, changed once per ring cycle, whose synchronized edge loads the held window on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_window_crossing.send_data"]
to     = ["u_ring_node.u_window_crossing.config_main"]
reason = "confirmation window, sent again every ring cycle with the toggle and stable for a whole ring cycle, loaded on clk only at an edge of the synchronized toggle"
