# ----------------------------------------------------------------------------
# place_first.tcl
# Wire-length placement that the scan chains follow
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common stage.tcl]

open_stage 5_scan.odb

global_placement -density $::env(PLACE_DENSITY)

save_stage 6_1_place.odb
