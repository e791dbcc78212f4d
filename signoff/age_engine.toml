# ----------------------------------------------------------------------------
# age_engine.toml
# Sign-off configuration of the aging engine top
# ----------------------------------------------------------------------------

include = ["signoff/age_engine.limits.toml", "signoff/age_engine.common.toml"]
design  = "designs/age_engine.json"

# Root of the layouts, so that a run can judge another build folder
[vars]
build = "build"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

[files]
synth = "$build/age_engine/synth.v"
def   = "$build/age_engine/8_final.def"
gds   = "$build/age_engine/8_final.gds"
