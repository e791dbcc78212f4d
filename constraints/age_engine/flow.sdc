# ----------------------------------------------------------------------------
# flow.sdc
# Layout constraints of the aging engine top
# ----------------------------------------------------------------------------

source constraints/age_engine/func.sdc

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# Layout leaves scan_en and test_mode free, so that repair buffers the scan
# enable tree behind every clock gate and flop, and pads shift paths for
# hold. Sign-off holds both by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
