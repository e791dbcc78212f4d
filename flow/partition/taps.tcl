# ----------------------------------------------------------------------------
# taps.tcl
# Well taps and end caps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common stage.tcl]

open_stage 3_grid.odb

# The kit allows 30 um from a cell to a tap along each well. Taps every 25 um
# keep every cell within half of that.
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

global_connect

save_stage 4_taps.odb
