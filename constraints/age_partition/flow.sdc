# ----------------------------------------------------------------------------
# flow.sdc
# Layout constraints of the aging partition
# ----------------------------------------------------------------------------

source constraints/age_partition/func.sdc

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# Layout leaves scan_en and test_mode free, so that repair buffers the scan
# enable tree after every step that adds loads to it (clock gate copies
# too). Sign-off holds both by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
