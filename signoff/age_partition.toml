# ----------------------------------------------------------------------------
# age_partition.toml
# Sign-off configuration of one aging partition
# ----------------------------------------------------------------------------

include = "signoff/age_partition.limits.toml"
design  = "designs/age_partition.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "build/age_partition/synth.v"
def   = "build/age_partition/10_final.def"
gds   = "build/age_partition/10_final.gds"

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
