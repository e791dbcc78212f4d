# ----------------------------------------------------------------------------
# age_partition_confirm.toml
# Sign-off of the final drop's partition, inside the base's outline
# ----------------------------------------------------------------------------

include = ["signoff/age_partition.limits.toml", "signoff/age_partition.common.toml"]
design  = "designs/age_partition_confirm.json"

# The drop is built in its own folder from the patched sources; the base's
# layouts stay in theirs.
[vars]
build = "build/confirm"
base  = "build"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "$build/age_partition/synth.v"
def   = "$build/age_partition/10_final.def"
gds   = "$build/age_partition/10_final.gds"

# ----------------------------------------------------------------------------
# Frozen floorplan
# ----------------------------------------------------------------------------

# The start is the base's floorplan after taps, less its unplaced
# netlist (make confirm-frozen): the outline, pins, macros, taps and supply
# grid that the drop keeps.
[frozen]
start  = "$base/age_partition/frozen_start.def"
keep   = ["outline", "pins", "pin_order", "placement"]
reason = "the final drop is rebuilt inside the base's outline, pin plan, macro placements and power grid"
