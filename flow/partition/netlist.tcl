# ----------------------------------------------------------------------------
# netlist.tcl
# Netlist of the placed partition
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common stage.tcl]

open_stage 6_3_place.odb

# Taps carry no logic and no timing view
write_verilog -remove_cells {TAPCELL*} [file join $::env(RESULTS_DIR) 6_3_place.v]
