# ----------------------------------------------------------------------------
# age_engine.common.toml
# Sign-off settings shared by both top revisions
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

# Hardened partition, simulated as its RTL and placed from its own run
[[macro]]
name   = "age_partition"
lef    = "$build/age_partition/views/age_partition.lef"
gds    = "$build/age_partition/10_final.gds"
report = "$build/signoff_full/age_partition/report.json"
lib    = { slow = "$build/age_partition/views/age_partition_slow.lib", typical = "$build/age_partition/views/age_partition_typical.lib", fast = "$build/age_partition/views/age_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/age_engine/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/age_engine/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, drivers and loads
# ----------------------------------------------------------------------------

# The chains are idle in func and keep 100 ps at their pins (chain 8 on
# clk_ring keeps 2 ns).
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# In shift every port keeps at least its functional budget
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.355]

[[timing.port]]
name    = ["pipe*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched by location after the first placement, behind the partitions' chains; in the RTL scan_out[8:0] is 0 and scan_out[9] follows scan_in[9]"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Each partition holds its own reset synchronizers and crossings, which its
# own sign-off run names; the top's entries name the reset pins' loads and
# the engine ring node's crossings.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_main_sync.first_stage"]
modes  = ["func"]
reason = "main reset pin, asserted asynchronously and released through the top's own two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_partition*.rst_n"]
modes  = ["func"]
reason = "main reset pin of each partition, which releases it through its own two-stage synchronizer on clk; the partition's own sign-off run checks that synchronizer under the reset scheme"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_reset.u_ring_sync.first_stage"]
modes  = ["func"]
reason = "ring reset pin, asserted asynchronously and released through the top's own two-stage synchronizer on clk_ring"

[[crossing]]
scheme = "other"
from   = ["rst_ring_n"]
to     = ["u_partition*.rst_ring_n"]
modes  = ["func"]
reason = "ring reset pin of each partition, which releases it through its own two-stage synchronizer on clk_ring; the partition's own sign-off run checks that synchronizer under the reset scheme"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.busy"]
to     = ["u_ring_node.u_busy_sync.first_stage"]
reason = "initialization busy flag of the main domain, read by the engine ring node through a two-stage synchronizer on clk_ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_control_crossing.send_toggle"]
to     = ["u_ring_node.u_control_crossing.u_toggle_sync.first_stage"]
reason = "sweep-enable toggle of the ring domain, changed once per ring cycle (more than five clk cycles apart), whose synchronized edge loads the held enable on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_control_crossing.send_data"]
to     = ["u_ring_node.u_control_crossing.config_main"]
reason = "sweep enable, sent again every ring cycle with the toggle and stable for a whole ring cycle, loaded on clk only at an edge of the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_counter_crossing.request", "u_ring_node.u_counter_crossing.acknowledge"]
reason = "counter snapshot request and acknowledge toggles, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_counter_crossing.snapshot"]
to     = ["u_ring_node.u_counter_crossing.value_ring"]
reason = "engine counter snapshot, held on clk until the next request and copied on clk_ring only when the synchronized acknowledge matches the request"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Feed points where the chip's M8 straps, 21.6 um apart for each supply,
# cross the top's M7 straps (the integration notes, section 7). The points
# are written by make top-feed-points (scripts/feed_points.tcl).
[power]
sources.VDD = [
    ["M7", 2.056, 5.400], ["M7", 12.856, 5.400], ["M7", 23.656, 5.400], ["M7", 34.456, 5.400],
    ["M7", 45.256, 5.400], ["M7", 56.056, 5.400], ["M7", 66.856, 5.400], ["M7", 77.656, 5.400],
    ["M7", 88.456, 5.400], ["M7", 99.256, 5.400], ["M7", 110.056, 5.400], ["M7", 120.856, 5.400],
    ["M7", 131.656, 5.400], ["M7", 142.456, 5.400], ["M7", 153.256, 5.400], ["M7", 164.056, 5.400],
    ["M7", 174.856, 5.400], ["M7", 185.656, 5.400], ["M7", 196.456, 5.400], ["M7", 207.256, 5.400],
    ["M7", 218.056, 5.400], ["M7", 228.856, 5.400], ["M7", 239.656, 5.400], ["M7", 250.456, 5.400],
    ["M7", 261.256, 5.400], ["M7", 272.056, 5.400], ["M7", 282.856, 5.400], ["M7", 293.656, 5.400],
    ["M7", 304.456, 5.400], ["M7", 315.256, 5.400], ["M7", 326.056, 5.400], ["M7", 336.856, 5.400],
    ["M7", 347.656, 5.400], ["M7", 358.456, 5.400], ["M7", 369.256, 5.400], ["M7", 380.056, 5.400],
    ["M7", 390.856, 5.400], ["M7", 401.656, 5.400], ["M7", 412.456, 5.400], ["M7", 423.256, 5.400],
    ["M7", 434.056, 5.400], ["M7", 444.856, 5.400], ["M7", 455.656, 5.400], ["M7", 466.456, 5.400],
    ["M7", 477.256, 5.400], ["M7", 483.600, 5.400], ["M7", 488.056, 5.400], ["M7", 498.856, 5.400],
    ["M7", 509.656, 5.400], ["M7", 520.456, 5.400], ["M7", 531.256, 5.400], ["M7", 542.056, 5.400],
    ["M7", 552.856, 5.400], ["M7", 563.656, 5.400], ["M7", 574.456, 5.400], ["M7", 585.256, 5.400],
    ["M7", 596.056, 5.400], ["M7", 606.856, 5.400], ["M7", 617.656, 5.400], ["M7", 628.456, 5.400],
    ["M7", 639.256, 5.400], ["M7", 643.216, 5.400], ["M7", 2.056, 27.000], ["M7", 12.856, 27.000],
    ["M7", 23.656, 27.000], ["M7", 34.456, 27.000], ["M7", 45.256, 27.000], ["M7", 56.056, 27.000],
    ["M7", 66.856, 27.000], ["M7", 77.656, 27.000], ["M7", 88.456, 27.000], ["M7", 99.256, 27.000],
    ["M7", 110.056, 27.000], ["M7", 120.856, 27.000], ["M7", 131.656, 27.000], ["M7", 142.456, 27.000],
    ["M7", 153.256, 27.000], ["M7", 164.056, 27.000], ["M7", 174.856, 27.000], ["M7", 185.656, 27.000],
    ["M7", 196.456, 27.000], ["M7", 207.256, 27.000], ["M7", 218.056, 27.000], ["M7", 228.856, 27.000],
    ["M7", 239.656, 27.000], ["M7", 250.456, 27.000], ["M7", 261.256, 27.000], ["M7", 272.056, 27.000],
    ["M7", 282.856, 27.000], ["M7", 293.656, 27.000], ["M7", 304.456, 27.000], ["M7", 315.256, 27.000],
    ["M7", 326.056, 27.000], ["M7", 336.856, 27.000], ["M7", 347.656, 27.000], ["M7", 358.456, 27.000],
    ["M7", 369.256, 27.000], ["M7", 380.056, 27.000], ["M7", 390.856, 27.000], ["M7", 401.656, 27.000],
    ["M7", 412.456, 27.000], ["M7", 423.256, 27.000], ["M7", 434.056, 27.000], ["M7", 444.856, 27.000],
    ["M7", 455.656, 27.000], ["M7", 466.456, 27.000], ["M7", 477.256, 27.000], ["M7", 483.600, 27.000],
    ["M7", 488.056, 27.000], ["M7", 498.856, 27.000], ["M7", 509.656, 27.000], ["M7", 520.456, 27.000],
    ["M7", 531.256, 27.000], ["M7", 542.056, 27.000], ["M7", 552.856, 27.000], ["M7", 563.656, 27.000],
    ["M7", 574.456, 27.000], ["M7", 585.256, 27.000], ["M7", 596.056, 27.000], ["M7", 606.856, 27.000],
    ["M7", 617.656, 27.000], ["M7", 628.456, 27.000], ["M7", 639.256, 27.000], ["M7", 643.216, 27.000],
    ["M7", 2.056, 48.600], ["M7", 12.856, 48.600], ["M7", 23.656, 48.600], ["M7", 34.456, 48.600],
    ["M7", 45.256, 48.600], ["M7", 56.056, 48.600], ["M7", 66.856, 48.600], ["M7", 77.656, 48.600],
    ["M7", 88.456, 48.600], ["M7", 99.256, 48.600], ["M7", 110.056, 48.600], ["M7", 120.856, 48.600],
    ["M7", 131.656, 48.600], ["M7", 142.456, 48.600], ["M7", 153.256, 48.600], ["M7", 164.056, 48.600],
    ["M7", 174.856, 48.600], ["M7", 185.656, 48.600], ["M7", 196.456, 48.600], ["M7", 207.256, 48.600],
    ["M7", 218.056, 48.600], ["M7", 228.856, 48.600], ["M7", 239.656, 48.600], ["M7", 250.456, 48.600],
    ["M7", 261.256, 48.600], ["M7", 272.056, 48.600], ["M7", 282.856, 48.600], ["M7", 293.656, 48.600],
    ["M7", 304.456, 48.600], ["M7", 315.256, 48.600], ["M7", 326.056, 48.600], ["M7", 336.856, 48.600],
    ["M7", 347.656, 48.600], ["M7", 358.456, 48.600], ["M7", 369.256, 48.600], ["M7", 380.056, 48.600],
    ["M7", 390.856, 48.600], ["M7", 401.656, 48.600], ["M7", 412.456, 48.600], ["M7", 423.256, 48.600],
    ["M7", 434.056, 48.600], ["M7", 444.856, 48.600], ["M7", 455.656, 48.600], ["M7", 466.456, 48.600],
    ["M7", 477.256, 48.600], ["M7", 483.600, 48.600], ["M7", 488.056, 48.600], ["M7", 498.856, 48.600],
    ["M7", 509.656, 48.600], ["M7", 520.456, 48.600], ["M7", 531.256, 48.600], ["M7", 542.056, 48.600],
    ["M7", 552.856, 48.600], ["M7", 563.656, 48.600], ["M7", 574.456, 48.600], ["M7", 585.256, 48.600],
    ["M7", 596.056, 48.600], ["M7", 606.856, 48.600], ["M7", 617.656, 48.600], ["M7", 628.456, 48.600],
    ["M7", 639.256, 48.600], ["M7", 643.216, 48.600], ["M7", 2.056, 70.200], ["M7", 12.856, 70.200],
    ["M7", 23.656, 70.200], ["M7", 34.456, 70.200], ["M7", 45.256, 70.200], ["M7", 56.056, 70.200],
    ["M7", 66.856, 70.200], ["M7", 77.656, 70.200], ["M7", 88.456, 70.200], ["M7", 99.256, 70.200],
    ["M7", 110.056, 70.200], ["M7", 120.856, 70.200], ["M7", 131.656, 70.200], ["M7", 142.456, 70.200],
    ["M7", 153.256, 70.200], ["M7", 164.056, 70.200], ["M7", 174.856, 70.200], ["M7", 185.656, 70.200],
    ["M7", 196.456, 70.200], ["M7", 207.256, 70.200], ["M7", 218.056, 70.200], ["M7", 228.856, 70.200],
    ["M7", 239.656, 70.200], ["M7", 250.456, 70.200], ["M7", 261.256, 70.200], ["M7", 272.056, 70.200],
    ["M7", 282.856, 70.200], ["M7", 293.656, 70.200], ["M7", 304.456, 70.200], ["M7", 315.256, 70.200],
    ["M7", 326.056, 70.200], ["M7", 336.856, 70.200], ["M7", 347.656, 70.200], ["M7", 358.456, 70.200],
    ["M7", 369.256, 70.200], ["M7", 380.056, 70.200], ["M7", 390.856, 70.200], ["M7", 401.656, 70.200],
    ["M7", 412.456, 70.200], ["M7", 423.256, 70.200], ["M7", 434.056, 70.200], ["M7", 444.856, 70.200],
    ["M7", 455.656, 70.200], ["M7", 466.456, 70.200], ["M7", 477.256, 70.200], ["M7", 483.600, 70.200],
    ["M7", 488.056, 70.200], ["M7", 498.856, 70.200], ["M7", 509.656, 70.200], ["M7", 520.456, 70.200],
    ["M7", 531.256, 70.200], ["M7", 542.056, 70.200], ["M7", 552.856, 70.200], ["M7", 563.656, 70.200],
    ["M7", 574.456, 70.200], ["M7", 585.256, 70.200], ["M7", 596.056, 70.200], ["M7", 606.856, 70.200],
    ["M7", 617.656, 70.200], ["M7", 628.456, 70.200], ["M7", 639.256, 70.200], ["M7", 643.216, 70.200],
    ["M7", 2.056, 91.800], ["M7", 12.856, 91.800], ["M7", 23.656, 91.800], ["M7", 34.456, 91.800],
    ["M7", 45.256, 91.800], ["M7", 56.056, 91.800], ["M7", 66.856, 91.800], ["M7", 77.656, 91.800],
    ["M7", 88.456, 91.800], ["M7", 99.256, 91.800], ["M7", 110.056, 91.800], ["M7", 120.856, 91.800],
    ["M7", 131.656, 91.800], ["M7", 142.456, 91.800], ["M7", 153.256, 91.800], ["M7", 164.056, 91.800],
    ["M7", 174.856, 91.800], ["M7", 185.656, 91.800], ["M7", 196.456, 91.800], ["M7", 207.256, 91.800],
    ["M7", 218.056, 91.800], ["M7", 228.856, 91.800], ["M7", 239.656, 91.800], ["M7", 250.456, 91.800],
    ["M7", 261.256, 91.800], ["M7", 272.056, 91.800], ["M7", 282.856, 91.800], ["M7", 293.656, 91.800],
    ["M7", 304.456, 91.800], ["M7", 315.256, 91.800], ["M7", 326.056, 91.800], ["M7", 336.856, 91.800],
    ["M7", 347.656, 91.800], ["M7", 358.456, 91.800], ["M7", 369.256, 91.800], ["M7", 380.056, 91.800],
    ["M7", 390.856, 91.800], ["M7", 401.656, 91.800], ["M7", 412.456, 91.800], ["M7", 423.256, 91.800],
    ["M7", 434.056, 91.800], ["M7", 444.856, 91.800], ["M7", 455.656, 91.800], ["M7", 466.456, 91.800],
    ["M7", 477.256, 91.800], ["M7", 483.600, 91.800], ["M7", 488.056, 91.800], ["M7", 498.856, 91.800],
    ["M7", 509.656, 91.800], ["M7", 520.456, 91.800], ["M7", 531.256, 91.800], ["M7", 542.056, 91.800],
    ["M7", 552.856, 91.800], ["M7", 563.656, 91.800], ["M7", 574.456, 91.800], ["M7", 585.256, 91.800],
    ["M7", 596.056, 91.800], ["M7", 606.856, 91.800], ["M7", 617.656, 91.800], ["M7", 628.456, 91.800],
    ["M7", 639.256, 91.800], ["M7", 643.216, 91.800], ["M7", 2.056, 113.400], ["M7", 12.856, 113.400],
    ["M7", 23.656, 113.400], ["M7", 34.456, 113.400], ["M7", 45.256, 113.400], ["M7", 56.056, 113.400],
    ["M7", 66.856, 113.400], ["M7", 77.656, 113.400], ["M7", 88.456, 113.400], ["M7", 99.256, 113.400],
    ["M7", 110.056, 113.400], ["M7", 120.856, 113.400], ["M7", 131.656, 113.400], ["M7", 142.456, 113.400],
    ["M7", 153.256, 113.400], ["M7", 164.056, 113.400], ["M7", 174.856, 113.400], ["M7", 185.656, 113.400],
    ["M7", 196.456, 113.400], ["M7", 207.256, 113.400], ["M7", 218.056, 113.400], ["M7", 228.856, 113.400],
    ["M7", 239.656, 113.400], ["M7", 250.456, 113.400], ["M7", 261.256, 113.400], ["M7", 272.056, 113.400],
    ["M7", 282.856, 113.400], ["M7", 293.656, 113.400], ["M7", 304.456, 113.400], ["M7", 315.256, 113.400],
    ["M7", 326.056, 113.400], ["M7", 336.856, 113.400], ["M7", 347.656, 113.400], ["M7", 358.456, 113.400],
    ["M7", 369.256, 113.400], ["M7", 380.056, 113.400], ["M7", 390.856, 113.400], ["M7", 401.656, 113.400],
    ["M7", 412.456, 113.400], ["M7", 423.256, 113.400], ["M7", 434.056, 113.400], ["M7", 444.856, 113.400],
    ["M7", 455.656, 113.400], ["M7", 466.456, 113.400], ["M7", 477.256, 113.400], ["M7", 488.056, 113.400],
    ["M7", 498.856, 113.400], ["M7", 509.656, 113.400], ["M7", 520.456, 113.400], ["M7", 531.256, 113.400],
    ["M7", 542.056, 113.400], ["M7", 552.856, 113.400], ["M7", 563.656, 113.400], ["M7", 574.456, 113.400],
    ["M7", 585.256, 113.400], ["M7", 596.056, 113.400], ["M7", 606.856, 113.400], ["M7", 617.656, 113.400],
    ["M7", 628.456, 113.400], ["M7", 639.256, 113.400], ["M7", 2.056, 135.000], ["M7", 12.856, 135.000],
    ["M7", 23.656, 135.000], ["M7", 34.456, 135.000], ["M7", 45.256, 135.000], ["M7", 56.056, 135.000],
    ["M7", 66.856, 135.000], ["M7", 77.656, 135.000], ["M7", 88.456, 135.000], ["M7", 99.256, 135.000],
    ["M7", 110.056, 135.000], ["M7", 120.856, 135.000], ["M7", 131.656, 135.000], ["M7", 142.456, 135.000],
    ["M7", 153.256, 135.000], ["M7", 164.056, 135.000], ["M7", 174.856, 135.000], ["M7", 185.656, 135.000],
    ["M7", 196.456, 135.000], ["M7", 207.256, 135.000], ["M7", 218.056, 135.000], ["M7", 228.856, 135.000],
    ["M7", 239.656, 135.000], ["M7", 250.456, 135.000], ["M7", 261.256, 135.000], ["M7", 272.056, 135.000],
    ["M7", 282.856, 135.000], ["M7", 293.656, 135.000], ["M7", 304.456, 135.000], ["M7", 315.256, 135.000],
    ["M7", 326.056, 135.000], ["M7", 336.856, 135.000], ["M7", 347.656, 135.000], ["M7", 358.456, 135.000],
    ["M7", 369.256, 135.000], ["M7", 380.056, 135.000], ["M7", 390.856, 135.000], ["M7", 401.656, 135.000],
    ["M7", 412.456, 135.000], ["M7", 423.256, 135.000], ["M7", 434.056, 135.000], ["M7", 444.856, 135.000],
    ["M7", 455.656, 135.000], ["M7", 466.456, 135.000], ["M7", 477.256, 135.000], ["M7", 483.600, 135.000],
    ["M7", 488.056, 135.000], ["M7", 498.856, 135.000], ["M7", 509.656, 135.000], ["M7", 520.456, 135.000],
    ["M7", 531.256, 135.000], ["M7", 542.056, 135.000], ["M7", 552.856, 135.000], ["M7", 563.656, 135.000],
    ["M7", 574.456, 135.000], ["M7", 585.256, 135.000], ["M7", 596.056, 135.000], ["M7", 606.856, 135.000],
    ["M7", 617.656, 135.000], ["M7", 628.456, 135.000], ["M7", 639.256, 135.000], ["M7", 643.216, 135.000],
    ["M7", 2.056, 156.600], ["M7", 12.856, 156.600], ["M7", 23.656, 156.600], ["M7", 34.456, 156.600],
    ["M7", 45.256, 156.600], ["M7", 56.056, 156.600], ["M7", 66.856, 156.600], ["M7", 77.656, 156.600],
    ["M7", 88.456, 156.600], ["M7", 99.256, 156.600], ["M7", 110.056, 156.600], ["M7", 120.856, 156.600],
    ["M7", 131.656, 156.600], ["M7", 142.456, 156.600], ["M7", 153.256, 156.600], ["M7", 164.056, 156.600],
    ["M7", 174.856, 156.600], ["M7", 185.656, 156.600], ["M7", 196.456, 156.600], ["M7", 207.256, 156.600],
    ["M7", 218.056, 156.600], ["M7", 228.856, 156.600], ["M7", 239.656, 156.600], ["M7", 250.456, 156.600],
    ["M7", 261.256, 156.600], ["M7", 272.056, 156.600], ["M7", 282.856, 156.600], ["M7", 293.656, 156.600],
    ["M7", 304.456, 156.600], ["M7", 315.256, 156.600], ["M7", 326.056, 156.600], ["M7", 336.856, 156.600],
    ["M7", 347.656, 156.600], ["M7", 358.456, 156.600], ["M7", 369.256, 156.600], ["M7", 380.056, 156.600],
    ["M7", 390.856, 156.600], ["M7", 401.656, 156.600], ["M7", 412.456, 156.600], ["M7", 423.256, 156.600],
    ["M7", 434.056, 156.600], ["M7", 444.856, 156.600], ["M7", 455.656, 156.600], ["M7", 466.456, 156.600],
    ["M7", 477.256, 156.600], ["M7", 483.600, 156.600], ["M7", 488.056, 156.600], ["M7", 498.856, 156.600],
    ["M7", 509.656, 156.600], ["M7", 520.456, 156.600], ["M7", 531.256, 156.600], ["M7", 542.056, 156.600],
    ["M7", 552.856, 156.600], ["M7", 563.656, 156.600], ["M7", 574.456, 156.600], ["M7", 585.256, 156.600],
    ["M7", 596.056, 156.600], ["M7", 606.856, 156.600], ["M7", 617.656, 156.600], ["M7", 628.456, 156.600],
    ["M7", 639.256, 156.600], ["M7", 643.216, 156.600], ["M7", 2.056, 178.200], ["M7", 12.856, 178.200],
    ["M7", 23.656, 178.200], ["M7", 34.456, 178.200], ["M7", 45.256, 178.200], ["M7", 56.056, 178.200],
    ["M7", 66.856, 178.200], ["M7", 77.656, 178.200], ["M7", 88.456, 178.200], ["M7", 99.256, 178.200],
    ["M7", 110.056, 178.200], ["M7", 120.856, 178.200], ["M7", 131.656, 178.200], ["M7", 142.456, 178.200],
    ["M7", 153.256, 178.200], ["M7", 164.056, 178.200], ["M7", 174.856, 178.200], ["M7", 185.656, 178.200],
    ["M7", 196.456, 178.200], ["M7", 207.256, 178.200], ["M7", 218.056, 178.200], ["M7", 228.856, 178.200],
    ["M7", 239.656, 178.200], ["M7", 250.456, 178.200], ["M7", 261.256, 178.200], ["M7", 272.056, 178.200],
    ["M7", 282.856, 178.200], ["M7", 293.656, 178.200], ["M7", 304.456, 178.200], ["M7", 315.256, 178.200],
    ["M7", 326.056, 178.200], ["M7", 336.856, 178.200], ["M7", 347.656, 178.200], ["M7", 358.456, 178.200],
    ["M7", 369.256, 178.200], ["M7", 380.056, 178.200], ["M7", 390.856, 178.200], ["M7", 401.656, 178.200],
    ["M7", 412.456, 178.200], ["M7", 423.256, 178.200], ["M7", 434.056, 178.200], ["M7", 444.856, 178.200],
    ["M7", 455.656, 178.200], ["M7", 466.456, 178.200], ["M7", 477.256, 178.200], ["M7", 483.600, 178.200],
    ["M7", 488.056, 178.200], ["M7", 498.856, 178.200], ["M7", 509.656, 178.200], ["M7", 520.456, 178.200],
    ["M7", 531.256, 178.200], ["M7", 542.056, 178.200], ["M7", 552.856, 178.200], ["M7", 563.656, 178.200],
    ["M7", 574.456, 178.200], ["M7", 585.256, 178.200], ["M7", 596.056, 178.200], ["M7", 606.856, 178.200],
    ["M7", 617.656, 178.200], ["M7", 628.456, 178.200], ["M7", 639.256, 178.200], ["M7", 643.216, 178.200],
    ["M7", 2.056, 199.800], ["M7", 12.856, 199.800], ["M7", 23.656, 199.800], ["M7", 34.456, 199.800],
    ["M7", 45.256, 199.800], ["M7", 56.056, 199.800], ["M7", 66.856, 199.800], ["M7", 77.656, 199.800],
    ["M7", 88.456, 199.800], ["M7", 99.256, 199.800], ["M7", 110.056, 199.800], ["M7", 120.856, 199.800],
    ["M7", 131.656, 199.800], ["M7", 142.456, 199.800], ["M7", 153.256, 199.800], ["M7", 164.056, 199.800],
    ["M7", 174.856, 199.800], ["M7", 185.656, 199.800], ["M7", 196.456, 199.800], ["M7", 207.256, 199.800],
    ["M7", 218.056, 199.800], ["M7", 228.856, 199.800], ["M7", 239.656, 199.800], ["M7", 250.456, 199.800],
    ["M7", 261.256, 199.800], ["M7", 272.056, 199.800], ["M7", 282.856, 199.800], ["M7", 293.656, 199.800],
    ["M7", 304.456, 199.800], ["M7", 315.256, 199.800], ["M7", 326.056, 199.800], ["M7", 336.856, 199.800],
    ["M7", 347.656, 199.800], ["M7", 358.456, 199.800], ["M7", 369.256, 199.800], ["M7", 380.056, 199.800],
    ["M7", 390.856, 199.800], ["M7", 401.656, 199.800], ["M7", 412.456, 199.800], ["M7", 423.256, 199.800],
    ["M7", 434.056, 199.800], ["M7", 444.856, 199.800], ["M7", 455.656, 199.800], ["M7", 466.456, 199.800],
    ["M7", 477.256, 199.800], ["M7", 483.600, 199.800], ["M7", 488.056, 199.800], ["M7", 498.856, 199.800],
    ["M7", 509.656, 199.800], ["M7", 520.456, 199.800], ["M7", 531.256, 199.800], ["M7", 542.056, 199.800],
    ["M7", 552.856, 199.800], ["M7", 563.656, 199.800], ["M7", 574.456, 199.800], ["M7", 585.256, 199.800],
    ["M7", 596.056, 199.800], ["M7", 606.856, 199.800], ["M7", 617.656, 199.800], ["M7", 628.456, 199.800],
    ["M7", 639.256, 199.800], ["M7", 643.216, 199.800], ["M7", 2.056, 221.400], ["M7", 12.856, 221.400],
    ["M7", 23.656, 221.400], ["M7", 34.456, 221.400], ["M7", 45.256, 221.400], ["M7", 56.056, 221.400],
    ["M7", 66.856, 221.400], ["M7", 77.656, 221.400], ["M7", 88.456, 221.400], ["M7", 99.256, 221.400],
    ["M7", 110.056, 221.400], ["M7", 120.856, 221.400], ["M7", 131.656, 221.400], ["M7", 142.456, 221.400],
    ["M7", 153.256, 221.400], ["M7", 164.056, 221.400], ["M7", 174.856, 221.400], ["M7", 185.656, 221.400],
    ["M7", 196.456, 221.400], ["M7", 207.256, 221.400], ["M7", 218.056, 221.400], ["M7", 228.856, 221.400],
    ["M7", 239.656, 221.400], ["M7", 250.456, 221.400], ["M7", 261.256, 221.400], ["M7", 272.056, 221.400],
    ["M7", 282.856, 221.400], ["M7", 293.656, 221.400], ["M7", 304.456, 221.400], ["M7", 315.256, 221.400],
    ["M7", 326.056, 221.400], ["M7", 336.856, 221.400], ["M7", 347.656, 221.400], ["M7", 358.456, 221.400],
    ["M7", 369.256, 221.400], ["M7", 380.056, 221.400], ["M7", 390.856, 221.400], ["M7", 401.656, 221.400],
    ["M7", 412.456, 221.400], ["M7", 423.256, 221.400], ["M7", 434.056, 221.400], ["M7", 444.856, 221.400],
    ["M7", 455.656, 221.400], ["M7", 466.456, 221.400], ["M7", 477.256, 221.400], ["M7", 483.600, 221.400],
    ["M7", 488.056, 221.400], ["M7", 498.856, 221.400], ["M7", 509.656, 221.400], ["M7", 520.456, 221.400],
    ["M7", 531.256, 221.400], ["M7", 542.056, 221.400], ["M7", 552.856, 221.400], ["M7", 563.656, 221.400],
    ["M7", 574.456, 221.400], ["M7", 585.256, 221.400], ["M7", 596.056, 221.400], ["M7", 606.856, 221.400],
    ["M7", 617.656, 221.400], ["M7", 628.456, 221.400], ["M7", 639.256, 221.400], ["M7", 643.216, 221.400],
]
sources.VSS = [
    ["M7", 1.000, 16.200], ["M7", 11.800, 16.200], ["M7", 22.600, 16.200], ["M7", 33.400, 16.200],
    ["M7", 44.200, 16.200], ["M7", 55.000, 16.200], ["M7", 65.800, 16.200], ["M7", 76.600, 16.200],
    ["M7", 87.400, 16.200], ["M7", 98.200, 16.200], ["M7", 109.000, 16.200], ["M7", 119.800, 16.200],
    ["M7", 130.600, 16.200], ["M7", 141.400, 16.200], ["M7", 152.200, 16.200], ["M7", 163.000, 16.200],
    ["M7", 173.800, 16.200], ["M7", 184.600, 16.200], ["M7", 195.400, 16.200], ["M7", 206.200, 16.200],
    ["M7", 217.000, 16.200], ["M7", 227.800, 16.200], ["M7", 238.600, 16.200], ["M7", 249.400, 16.200],
    ["M7", 260.200, 16.200], ["M7", 271.000, 16.200], ["M7", 281.800, 16.200], ["M7", 292.600, 16.200],
    ["M7", 303.400, 16.200], ["M7", 314.200, 16.200], ["M7", 325.000, 16.200], ["M7", 335.800, 16.200],
    ["M7", 346.600, 16.200], ["M7", 357.400, 16.200], ["M7", 368.200, 16.200], ["M7", 379.000, 16.200],
    ["M7", 389.800, 16.200], ["M7", 400.600, 16.200], ["M7", 411.400, 16.200], ["M7", 422.200, 16.200],
    ["M7", 433.000, 16.200], ["M7", 443.800, 16.200], ["M7", 454.600, 16.200], ["M7", 465.400, 16.200],
    ["M7", 476.200, 16.200], ["M7", 487.000, 16.200], ["M7", 497.800, 16.200], ["M7", 508.600, 16.200],
    ["M7", 519.400, 16.200], ["M7", 530.200, 16.200], ["M7", 541.000, 16.200], ["M7", 551.800, 16.200],
    ["M7", 562.600, 16.200], ["M7", 573.400, 16.200], ["M7", 584.200, 16.200], ["M7", 595.000, 16.200],
    ["M7", 605.800, 16.200], ["M7", 616.600, 16.200], ["M7", 627.400, 16.200], ["M7", 638.200, 16.200],
    ["M7", 644.304, 16.200], ["M7", 1.000, 37.800], ["M7", 11.800, 37.800], ["M7", 22.600, 37.800],
    ["M7", 33.400, 37.800], ["M7", 44.200, 37.800], ["M7", 55.000, 37.800], ["M7", 65.800, 37.800],
    ["M7", 76.600, 37.800], ["M7", 87.400, 37.800], ["M7", 98.200, 37.800], ["M7", 109.000, 37.800],
    ["M7", 119.800, 37.800], ["M7", 130.600, 37.800], ["M7", 141.400, 37.800], ["M7", 152.200, 37.800],
    ["M7", 163.000, 37.800], ["M7", 173.800, 37.800], ["M7", 184.600, 37.800], ["M7", 195.400, 37.800],
    ["M7", 206.200, 37.800], ["M7", 217.000, 37.800], ["M7", 227.800, 37.800], ["M7", 238.600, 37.800],
    ["M7", 249.400, 37.800], ["M7", 260.200, 37.800], ["M7", 271.000, 37.800], ["M7", 281.800, 37.800],
    ["M7", 292.600, 37.800], ["M7", 303.400, 37.800], ["M7", 314.200, 37.800], ["M7", 325.000, 37.800],
    ["M7", 335.800, 37.800], ["M7", 346.600, 37.800], ["M7", 357.400, 37.800], ["M7", 368.200, 37.800],
    ["M7", 379.000, 37.800], ["M7", 389.800, 37.800], ["M7", 400.600, 37.800], ["M7", 411.400, 37.800],
    ["M7", 422.200, 37.800], ["M7", 433.000, 37.800], ["M7", 443.800, 37.800], ["M7", 454.600, 37.800],
    ["M7", 465.400, 37.800], ["M7", 476.200, 37.800], ["M7", 487.000, 37.800], ["M7", 497.800, 37.800],
    ["M7", 508.600, 37.800], ["M7", 519.400, 37.800], ["M7", 530.200, 37.800], ["M7", 541.000, 37.800],
    ["M7", 551.800, 37.800], ["M7", 562.600, 37.800], ["M7", 573.400, 37.800], ["M7", 584.200, 37.800],
    ["M7", 595.000, 37.800], ["M7", 605.800, 37.800], ["M7", 616.600, 37.800], ["M7", 627.400, 37.800],
    ["M7", 638.200, 37.800], ["M7", 644.304, 37.800], ["M7", 1.000, 59.400], ["M7", 11.800, 59.400],
    ["M7", 22.600, 59.400], ["M7", 33.400, 59.400], ["M7", 44.200, 59.400], ["M7", 55.000, 59.400],
    ["M7", 65.800, 59.400], ["M7", 76.600, 59.400], ["M7", 87.400, 59.400], ["M7", 98.200, 59.400],
    ["M7", 109.000, 59.400], ["M7", 119.800, 59.400], ["M7", 130.600, 59.400], ["M7", 141.400, 59.400],
    ["M7", 152.200, 59.400], ["M7", 163.000, 59.400], ["M7", 173.800, 59.400], ["M7", 184.600, 59.400],
    ["M7", 195.400, 59.400], ["M7", 206.200, 59.400], ["M7", 217.000, 59.400], ["M7", 227.800, 59.400],
    ["M7", 238.600, 59.400], ["M7", 249.400, 59.400], ["M7", 260.200, 59.400], ["M7", 271.000, 59.400],
    ["M7", 281.800, 59.400], ["M7", 292.600, 59.400], ["M7", 303.400, 59.400], ["M7", 314.200, 59.400],
    ["M7", 325.000, 59.400], ["M7", 335.800, 59.400], ["M7", 346.600, 59.400], ["M7", 357.400, 59.400],
    ["M7", 368.200, 59.400], ["M7", 379.000, 59.400], ["M7", 389.800, 59.400], ["M7", 400.600, 59.400],
    ["M7", 411.400, 59.400], ["M7", 422.200, 59.400], ["M7", 433.000, 59.400], ["M7", 443.800, 59.400],
    ["M7", 454.600, 59.400], ["M7", 465.400, 59.400], ["M7", 476.200, 59.400], ["M7", 487.000, 59.400],
    ["M7", 497.800, 59.400], ["M7", 508.600, 59.400], ["M7", 519.400, 59.400], ["M7", 530.200, 59.400],
    ["M7", 541.000, 59.400], ["M7", 551.800, 59.400], ["M7", 562.600, 59.400], ["M7", 573.400, 59.400],
    ["M7", 584.200, 59.400], ["M7", 595.000, 59.400], ["M7", 605.800, 59.400], ["M7", 616.600, 59.400],
    ["M7", 627.400, 59.400], ["M7", 638.200, 59.400], ["M7", 644.304, 59.400], ["M7", 1.000, 81.000],
    ["M7", 11.800, 81.000], ["M7", 22.600, 81.000], ["M7", 33.400, 81.000], ["M7", 44.200, 81.000],
    ["M7", 55.000, 81.000], ["M7", 65.800, 81.000], ["M7", 76.600, 81.000], ["M7", 87.400, 81.000],
    ["M7", 98.200, 81.000], ["M7", 109.000, 81.000], ["M7", 119.800, 81.000], ["M7", 130.600, 81.000],
    ["M7", 141.400, 81.000], ["M7", 152.200, 81.000], ["M7", 163.000, 81.000], ["M7", 173.800, 81.000],
    ["M7", 184.600, 81.000], ["M7", 195.400, 81.000], ["M7", 206.200, 81.000], ["M7", 217.000, 81.000],
    ["M7", 227.800, 81.000], ["M7", 238.600, 81.000], ["M7", 249.400, 81.000], ["M7", 260.200, 81.000],
    ["M7", 271.000, 81.000], ["M7", 281.800, 81.000], ["M7", 292.600, 81.000], ["M7", 303.400, 81.000],
    ["M7", 314.200, 81.000], ["M7", 325.000, 81.000], ["M7", 335.800, 81.000], ["M7", 346.600, 81.000],
    ["M7", 357.400, 81.000], ["M7", 368.200, 81.000], ["M7", 379.000, 81.000], ["M7", 389.800, 81.000],
    ["M7", 400.600, 81.000], ["M7", 411.400, 81.000], ["M7", 422.200, 81.000], ["M7", 433.000, 81.000],
    ["M7", 443.800, 81.000], ["M7", 454.600, 81.000], ["M7", 465.400, 81.000], ["M7", 476.200, 81.000],
    ["M7", 487.000, 81.000], ["M7", 497.800, 81.000], ["M7", 508.600, 81.000], ["M7", 519.400, 81.000],
    ["M7", 530.200, 81.000], ["M7", 541.000, 81.000], ["M7", 551.800, 81.000], ["M7", 562.600, 81.000],
    ["M7", 573.400, 81.000], ["M7", 584.200, 81.000], ["M7", 595.000, 81.000], ["M7", 605.800, 81.000],
    ["M7", 616.600, 81.000], ["M7", 627.400, 81.000], ["M7", 638.200, 81.000], ["M7", 644.304, 81.000],
    ["M7", 1.000, 102.600], ["M7", 11.800, 102.600], ["M7", 22.600, 102.600], ["M7", 33.400, 102.600],
    ["M7", 44.200, 102.600], ["M7", 55.000, 102.600], ["M7", 65.800, 102.600], ["M7", 76.600, 102.600],
    ["M7", 87.400, 102.600], ["M7", 98.200, 102.600], ["M7", 109.000, 102.600], ["M7", 119.800, 102.600],
    ["M7", 130.600, 102.600], ["M7", 141.400, 102.600], ["M7", 152.200, 102.600], ["M7", 163.000, 102.600],
    ["M7", 173.800, 102.600], ["M7", 184.600, 102.600], ["M7", 195.400, 102.600], ["M7", 206.200, 102.600],
    ["M7", 217.000, 102.600], ["M7", 227.800, 102.600], ["M7", 238.600, 102.600], ["M7", 249.400, 102.600],
    ["M7", 260.200, 102.600], ["M7", 271.000, 102.600], ["M7", 281.800, 102.600], ["M7", 292.600, 102.600],
    ["M7", 303.400, 102.600], ["M7", 314.200, 102.600], ["M7", 325.000, 102.600], ["M7", 335.800, 102.600],
    ["M7", 346.600, 102.600], ["M7", 357.400, 102.600], ["M7", 368.200, 102.600], ["M7", 379.000, 102.600],
    ["M7", 389.800, 102.600], ["M7", 400.600, 102.600], ["M7", 411.400, 102.600], ["M7", 422.200, 102.600],
    ["M7", 433.000, 102.600], ["M7", 443.800, 102.600], ["M7", 454.600, 102.600], ["M7", 465.400, 102.600],
    ["M7", 476.200, 102.600], ["M7", 487.000, 102.600], ["M7", 497.800, 102.600], ["M7", 508.600, 102.600],
    ["M7", 519.400, 102.600], ["M7", 530.200, 102.600], ["M7", 541.000, 102.600], ["M7", 551.800, 102.600],
    ["M7", 562.600, 102.600], ["M7", 573.400, 102.600], ["M7", 584.200, 102.600], ["M7", 595.000, 102.600],
    ["M7", 605.800, 102.600], ["M7", 616.600, 102.600], ["M7", 627.400, 102.600], ["M7", 638.200, 102.600],
    ["M7", 1.000, 124.200], ["M7", 11.800, 124.200], ["M7", 22.600, 124.200], ["M7", 33.400, 124.200],
    ["M7", 44.200, 124.200], ["M7", 55.000, 124.200], ["M7", 65.800, 124.200], ["M7", 76.600, 124.200],
    ["M7", 87.400, 124.200], ["M7", 98.200, 124.200], ["M7", 109.000, 124.200], ["M7", 119.800, 124.200],
    ["M7", 130.600, 124.200], ["M7", 141.400, 124.200], ["M7", 152.200, 124.200], ["M7", 163.000, 124.200],
    ["M7", 173.800, 124.200], ["M7", 184.600, 124.200], ["M7", 195.400, 124.200], ["M7", 206.200, 124.200],
    ["M7", 217.000, 124.200], ["M7", 227.800, 124.200], ["M7", 238.600, 124.200], ["M7", 249.400, 124.200],
    ["M7", 260.200, 124.200], ["M7", 271.000, 124.200], ["M7", 281.800, 124.200], ["M7", 292.600, 124.200],
    ["M7", 303.400, 124.200], ["M7", 314.200, 124.200], ["M7", 325.000, 124.200], ["M7", 335.800, 124.200],
    ["M7", 346.600, 124.200], ["M7", 357.400, 124.200], ["M7", 368.200, 124.200], ["M7", 379.000, 124.200],
    ["M7", 389.800, 124.200], ["M7", 400.600, 124.200], ["M7", 411.400, 124.200], ["M7", 422.200, 124.200],
    ["M7", 433.000, 124.200], ["M7", 443.800, 124.200], ["M7", 454.600, 124.200], ["M7", 465.400, 124.200],
    ["M7", 476.200, 124.200], ["M7", 487.000, 124.200], ["M7", 497.800, 124.200], ["M7", 508.600, 124.200],
    ["M7", 519.400, 124.200], ["M7", 530.200, 124.200], ["M7", 541.000, 124.200], ["M7", 551.800, 124.200],
    ["M7", 562.600, 124.200], ["M7", 573.400, 124.200], ["M7", 584.200, 124.200], ["M7", 595.000, 124.200],
    ["M7", 605.800, 124.200], ["M7", 616.600, 124.200], ["M7", 627.400, 124.200], ["M7", 638.200, 124.200],
    ["M7", 1.000, 145.800], ["M7", 11.800, 145.800], ["M7", 22.600, 145.800], ["M7", 33.400, 145.800],
    ["M7", 44.200, 145.800], ["M7", 55.000, 145.800], ["M7", 65.800, 145.800], ["M7", 76.600, 145.800],
    ["M7", 87.400, 145.800], ["M7", 98.200, 145.800], ["M7", 109.000, 145.800], ["M7", 119.800, 145.800],
    ["M7", 130.600, 145.800], ["M7", 141.400, 145.800], ["M7", 152.200, 145.800], ["M7", 163.000, 145.800],
    ["M7", 173.800, 145.800], ["M7", 184.600, 145.800], ["M7", 195.400, 145.800], ["M7", 206.200, 145.800],
    ["M7", 217.000, 145.800], ["M7", 227.800, 145.800], ["M7", 238.600, 145.800], ["M7", 249.400, 145.800],
    ["M7", 260.200, 145.800], ["M7", 271.000, 145.800], ["M7", 281.800, 145.800], ["M7", 292.600, 145.800],
    ["M7", 303.400, 145.800], ["M7", 314.200, 145.800], ["M7", 325.000, 145.800], ["M7", 335.800, 145.800],
    ["M7", 346.600, 145.800], ["M7", 357.400, 145.800], ["M7", 368.200, 145.800], ["M7", 379.000, 145.800],
    ["M7", 389.800, 145.800], ["M7", 400.600, 145.800], ["M7", 411.400, 145.800], ["M7", 422.200, 145.800],
    ["M7", 433.000, 145.800], ["M7", 443.800, 145.800], ["M7", 454.600, 145.800], ["M7", 465.400, 145.800],
    ["M7", 476.200, 145.800], ["M7", 487.000, 145.800], ["M7", 497.800, 145.800], ["M7", 508.600, 145.800],
    ["M7", 519.400, 145.800], ["M7", 530.200, 145.800], ["M7", 541.000, 145.800], ["M7", 551.800, 145.800],
    ["M7", 562.600, 145.800], ["M7", 573.400, 145.800], ["M7", 584.200, 145.800], ["M7", 595.000, 145.800],
    ["M7", 605.800, 145.800], ["M7", 616.600, 145.800], ["M7", 627.400, 145.800], ["M7", 638.200, 145.800],
    ["M7", 644.304, 145.800], ["M7", 1.000, 167.400], ["M7", 11.800, 167.400], ["M7", 22.600, 167.400],
    ["M7", 33.400, 167.400], ["M7", 44.200, 167.400], ["M7", 55.000, 167.400], ["M7", 65.800, 167.400],
    ["M7", 76.600, 167.400], ["M7", 87.400, 167.400], ["M7", 98.200, 167.400], ["M7", 109.000, 167.400],
    ["M7", 119.800, 167.400], ["M7", 130.600, 167.400], ["M7", 141.400, 167.400], ["M7", 152.200, 167.400],
    ["M7", 163.000, 167.400], ["M7", 173.800, 167.400], ["M7", 184.600, 167.400], ["M7", 195.400, 167.400],
    ["M7", 206.200, 167.400], ["M7", 217.000, 167.400], ["M7", 227.800, 167.400], ["M7", 238.600, 167.400],
    ["M7", 249.400, 167.400], ["M7", 260.200, 167.400], ["M7", 271.000, 167.400], ["M7", 281.800, 167.400],
    ["M7", 292.600, 167.400], ["M7", 303.400, 167.400], ["M7", 314.200, 167.400], ["M7", 325.000, 167.400],
    ["M7", 335.800, 167.400], ["M7", 346.600, 167.400], ["M7", 357.400, 167.400], ["M7", 368.200, 167.400],
    ["M7", 379.000, 167.400], ["M7", 389.800, 167.400], ["M7", 400.600, 167.400], ["M7", 411.400, 167.400],
    ["M7", 422.200, 167.400], ["M7", 433.000, 167.400], ["M7", 443.800, 167.400], ["M7", 454.600, 167.400],
    ["M7", 465.400, 167.400], ["M7", 476.200, 167.400], ["M7", 487.000, 167.400], ["M7", 497.800, 167.400],
    ["M7", 508.600, 167.400], ["M7", 519.400, 167.400], ["M7", 530.200, 167.400], ["M7", 541.000, 167.400],
    ["M7", 551.800, 167.400], ["M7", 562.600, 167.400], ["M7", 573.400, 167.400], ["M7", 584.200, 167.400],
    ["M7", 595.000, 167.400], ["M7", 605.800, 167.400], ["M7", 616.600, 167.400], ["M7", 627.400, 167.400],
    ["M7", 638.200, 167.400], ["M7", 644.304, 167.400], ["M7", 1.000, 189.000], ["M7", 11.800, 189.000],
    ["M7", 22.600, 189.000], ["M7", 33.400, 189.000], ["M7", 44.200, 189.000], ["M7", 55.000, 189.000],
    ["M7", 65.800, 189.000], ["M7", 76.600, 189.000], ["M7", 87.400, 189.000], ["M7", 98.200, 189.000],
    ["M7", 109.000, 189.000], ["M7", 119.800, 189.000], ["M7", 130.600, 189.000], ["M7", 141.400, 189.000],
    ["M7", 152.200, 189.000], ["M7", 163.000, 189.000], ["M7", 173.800, 189.000], ["M7", 184.600, 189.000],
    ["M7", 195.400, 189.000], ["M7", 206.200, 189.000], ["M7", 217.000, 189.000], ["M7", 227.800, 189.000],
    ["M7", 238.600, 189.000], ["M7", 249.400, 189.000], ["M7", 260.200, 189.000], ["M7", 271.000, 189.000],
    ["M7", 281.800, 189.000], ["M7", 292.600, 189.000], ["M7", 303.400, 189.000], ["M7", 314.200, 189.000],
    ["M7", 325.000, 189.000], ["M7", 335.800, 189.000], ["M7", 346.600, 189.000], ["M7", 357.400, 189.000],
    ["M7", 368.200, 189.000], ["M7", 379.000, 189.000], ["M7", 389.800, 189.000], ["M7", 400.600, 189.000],
    ["M7", 411.400, 189.000], ["M7", 422.200, 189.000], ["M7", 433.000, 189.000], ["M7", 443.800, 189.000],
    ["M7", 454.600, 189.000], ["M7", 465.400, 189.000], ["M7", 476.200, 189.000], ["M7", 487.000, 189.000],
    ["M7", 497.800, 189.000], ["M7", 508.600, 189.000], ["M7", 519.400, 189.000], ["M7", 530.200, 189.000],
    ["M7", 541.000, 189.000], ["M7", 551.800, 189.000], ["M7", 562.600, 189.000], ["M7", 573.400, 189.000],
    ["M7", 584.200, 189.000], ["M7", 595.000, 189.000], ["M7", 605.800, 189.000], ["M7", 616.600, 189.000],
    ["M7", 627.400, 189.000], ["M7", 638.200, 189.000], ["M7", 644.304, 189.000], ["M7", 1.000, 210.600],
    ["M7", 11.800, 210.600], ["M7", 22.600, 210.600], ["M7", 33.400, 210.600], ["M7", 44.200, 210.600],
    ["M7", 55.000, 210.600], ["M7", 65.800, 210.600], ["M7", 76.600, 210.600], ["M7", 87.400, 210.600],
    ["M7", 98.200, 210.600], ["M7", 109.000, 210.600], ["M7", 119.800, 210.600], ["M7", 130.600, 210.600],
    ["M7", 141.400, 210.600], ["M7", 152.200, 210.600], ["M7", 163.000, 210.600], ["M7", 173.800, 210.600],
    ["M7", 184.600, 210.600], ["M7", 195.400, 210.600], ["M7", 206.200, 210.600], ["M7", 217.000, 210.600],
    ["M7", 227.800, 210.600], ["M7", 238.600, 210.600], ["M7", 249.400, 210.600], ["M7", 260.200, 210.600],
    ["M7", 271.000, 210.600], ["M7", 281.800, 210.600], ["M7", 292.600, 210.600], ["M7", 303.400, 210.600],
    ["M7", 314.200, 210.600], ["M7", 325.000, 210.600], ["M7", 335.800, 210.600], ["M7", 346.600, 210.600],
    ["M7", 357.400, 210.600], ["M7", 368.200, 210.600], ["M7", 379.000, 210.600], ["M7", 389.800, 210.600],
    ["M7", 400.600, 210.600], ["M7", 411.400, 210.600], ["M7", 422.200, 210.600], ["M7", 433.000, 210.600],
    ["M7", 443.800, 210.600], ["M7", 454.600, 210.600], ["M7", 465.400, 210.600], ["M7", 476.200, 210.600],
    ["M7", 487.000, 210.600], ["M7", 497.800, 210.600], ["M7", 508.600, 210.600], ["M7", 519.400, 210.600],
    ["M7", 530.200, 210.600], ["M7", 541.000, 210.600], ["M7", 551.800, 210.600], ["M7", 562.600, 210.600],
    ["M7", 573.400, 210.600], ["M7", 584.200, 210.600], ["M7", 595.000, 210.600], ["M7", 605.800, 210.600],
    ["M7", 616.600, 210.600], ["M7", 627.400, 210.600], ["M7", 638.200, 210.600], ["M7", 644.304, 210.600],
]
