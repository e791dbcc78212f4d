# ----------------------------------------------------------------------------
# mode_sdc.tcl
# One mode's constraints, written out self-contained
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

read_kit
read_db $::env(MODE_SDC_DB)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(MODE_SDC_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Written, the port budgets count from the mean clock arrival of the built
# tree, and the reference pin is picked across every corner loaded here.
# Read back without MODE_SDC_TO, nothing defines the sign-off helper's
# commands, so a line that still needs them stops the session.
if {[info exists ::env(MODE_SDC_TO)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC_FROM)
puts "read $::env(MODE_SDC_FROM): [llength [all_clocks]] clocks,\
      [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
check_setup -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {![info exists ::env(MODE_SDC_TO)]} {
    exit 0
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_sdc -no_timestamp $::env(MODE_SDC_TO)

# write_sdc ties every driving cell to the slow corner's library. The
# library is dropped, so that each corner's session takes its own buffer.
set file [open $::env(MODE_SDC_TO)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(MODE_SDC_TO) w]
puts -nonewline $file $text
close $file
