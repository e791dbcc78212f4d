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

# Buffers, inverters and delay cells that the tree builder and the repairs
# add join no region, and a region keeps every other cell out. Each one
# whose connected cells stand mostly in one region joins that region, so
# that legalization keeps it beside them. Only with REGION_BUFFERS = 1.
proc join_regions {} {
    if {![info exists ::env(REGION_BUFFERS)] || !$::env(REGION_BUFFERS)} {
        return
    }
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst getPlacementStatus] in {LOCKED FIRM}} continue
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set counts [dict create]
        set total 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                incr total
                set region [[$other getInst] getRegion]
                if {$region ne "NULL"} {
                    dict incr counts [$region getName]
                }
            }
        }
        dict for {name count} $counts {
            if {2 * $count > $total} {
                [[ord::get_db_block] findRegion $name] addInst $inst
                incr joined
                break
            }
        }
    }
    puts "buffers joined to regions: $joined"
}
