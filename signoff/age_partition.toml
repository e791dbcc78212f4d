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
