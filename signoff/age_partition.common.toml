# ----------------------------------------------------------------------------
# age_partition.common.toml
# Sign-off settings shared by both partition revisions
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The limits charge each memory its fixed power, so the typical views, which
# the power and IR runs read, are the kit's without its own macro power
# (make macro-power-views). Their timing arcs are the kit's.
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$build/macro_power/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$build/macro_power/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/age_partition/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/age_partition/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Pipe inputs set the common entry; the spine, the ring and shift mode
# tighten it.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name     = ["sweep_*", "merged_*", "learn_valid", "learn_kind*", "learn_index*", "delete_*", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*", "scan_in[8]", "scan_out[8]"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_main_reset_sync.first_stage"]
modes  = ["func"]
reason = "main reset pin, asserted asynchronously and released through its own two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset_sync.first_stage"]
modes  = ["func"]
reason = "ring reset pin, asserted asynchronously and released through its own two-stage synchronizer on clk_ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_full_age_crossing.send_toggle"]
to     = ["u_full_age_crossing.u_toggle_sync.first_stage"]
reason = "FULL_AGE toggle, changed once per ring cycle, whose edge loads the held configuration on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_full_age_crossing.send_data"]
to     = ["u_full_age_crossing.config_main"]
reason = "FULL_AGE data, held for a whole ring cycle and loaded on clk only at an edge of the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_snapshot.request", "u_snapshot.acknowledge"]
reason = "counter snapshot request and acknowledge toggles, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot.snapshot"]
to     = ["u_snapshot.value_ring"]
reason = "counter snapshot, held on clk until the next request and copied on clk_ring only when the synchronized acknowledge matches the request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_init.init_active"]
to     = ["u_busy_sync.first_stage"]
reason = "busy flag of the main domain, read by the ring node through a two-stage synchronizer on clk_ring"

# ----------------------------------------------------------------------------
# Scan and unread inputs
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement; the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["learn_index[6]", "learn_index[7]", "learn_index[8]"]
reason = "learns reach only the partition that owns the word, so the bank bits of the index are fixed and unread"
