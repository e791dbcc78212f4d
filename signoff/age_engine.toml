# ----------------------------------------------------------------------------
# age_engine.toml
# Sign-off configuration of the aging engine top
# ----------------------------------------------------------------------------

include = ["signoff/age_engine.limits.toml", "signoff/age_engine.common.toml"]
design  = "designs/age_engine.json"

# The timing audit of the top (clocks, sdc, constrained, exceptions) runs
# one timer for about 40 minutes alone and did not end within the default
# hour beside the other checks, so every time-out is doubled.
patience = 2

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
