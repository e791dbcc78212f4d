# ----------------------------------------------------------------------------
# taps.tcl
# Well taps in the spine and edge bands
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
set_thread_count $::env(THREADS)

open_stage 1_floorplan.odb

tapcell -distance       $::env(TAP_DISTANCE) \
        -tapcell_master $::env(TAP_CELL_NAME) \
        -endcap_master  $::env(TAP_CELL_NAME) \
        -halo_width_x   $::env(ROW_HALO) \
        -halo_width_y   $::env(ROW_HALO)

save_stage 2_taps.odb
