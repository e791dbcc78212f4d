# ----------------------------------------------------------------------------
# age_partition.toml
# Sign-off configuration of one aging partition
# ----------------------------------------------------------------------------

include = ["signoff/age_partition.limits.toml", "signoff/age_partition.common.toml"]
design  = "designs/age_partition.json"

# Root of the layouts, so that a run can judge another build folder
[vars]
build = "build"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "$build/age_partition/synth.v"
def   = "$build/age_partition/10_final.def"
gds   = "$build/age_partition/10_final.gds"
