# ----------------------------------------------------------------------------
# age_engine.toml
# Sign-off configuration of the aging engine top
# ----------------------------------------------------------------------------

include = "signoff/age_engine.limits.toml"
design  = "designs/age_engine.json"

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
name = "age_partition"
lef  = "build/age_partition/views/age_partition.lef"
gds  = "build/age_partition/views/age_partition.gds"
lib  = { slow = "build/age_partition/views/age_partition_slow.lib", typical = "build/age_partition/views/age_partition_typical.lib", fast = "build/age_partition/views/age_partition_fast.lib" }
