# ----------------------------------------------------------------------------
# stage.tcl
# Loading and saving stage checkpoints
# ----------------------------------------------------------------------------

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }

    # Stages that repair setup and hold load the slow and fast corners side by
    # side, each from its own list (SLOW_LIB_FILES, FAST_LIB_FILES).
    if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
        define_corners {*}$::env(CORNERS)
        foreach corner $::env(CORNERS) {
            foreach lib $::env([string toupper $corner]_LIB_FILES) {
                read_liberty -corner $corner $lib
            }
        }
        return
    }

    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

proc open_stage {checkpoint} {
    read_kit
    read_db [file join $::env(RESULTS_DIR) $checkpoint]
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {checkpoint} {
    write_db [file join $::env(RESULTS_DIR) $checkpoint]
}
