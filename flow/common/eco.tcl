# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on a routed database, for either level
#
# The routed stage ECO_FROM is extracted and read at every corner, the ends
# that miss (with ECO_HOLD_MARGIN and ECO_SETUP_MARGIN in hand) are repaired,
# and only the cells that the repair added or changed move. Their nets lose
# their wires and are routed again over the rest, and the result is saved as
# ECO_TO. ECO_DESIGN_REPAIR = 1 also mends slew and load misses, before and
# after the timing repair. ECO_ROUNDS > 1 repeats the repair on the newly
# extracted parasitics of the round before.
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stage.tcl]

set ::clock_tree_built 1
open_stage $::env(ECO_FROM)
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)]} {
    source $::env(LAYOUT_TOOL_SETTINGS)
}
# A level that bars cells from its repairs bars them here too
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Extracted parasitics at every corner
# ----------------------------------------------------------------------------

# One read of the parasitics would leave the other corner on estimates, and
# fast-corner hold a few picoseconds off sign-off's.
proc eco_extract {name} {
    set spef [file join $::env(RESULTS_DIR) $name.spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_report {label} {
    puts "eco $label"
    foreach corner $::env(CORNERS) {
        puts "corner $corner"
        report_check_types -max_delay -min_delay -corner $corner -digits 1
    }
    report_tns -digits 1
    report_tns -min -digits 1
}

eco_extract eco_before
eco_report "before repair"
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell as it stands, to find afterwards what the repair added, resized
# or moved
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        set location [$inst getLocation]
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}$location]
    }
    return $state
}

# Register groups whose clock, extracted, comes more than ECO_CLOCK_EARLY_PS
# ahead of their clock's mean get one delay buffer ahead of their leaf
# buffer. Estimates before routing left a few of them outside the 30 ps
# that port registers may lie from the mean.
proc register_clock_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {$pin ne "" && [get_property $pin arrival_max_rise] ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

# Hold cells of earlier stages that now sit on late paths, where the hold
# they bought is no longer needed, are taken out one at a time while hold
# keeps its margin. Estimates before routing padded some ends whose hold
# extraction finds tens of picoseconds clear.
proc pin_delay {from to} {
    set delay 0.0
    foreach edge {rise fall} {
        set start [get_property [get_pins $from] arrival_min_$edge]
        set end   [get_property [get_pins $to] arrival_min_$edge]
        if {$start ne "" && $end ne ""} {
            set delay [expr {max($delay, $end - $start)}]
        }
    }
    return $delay
}

proc route_faults {report} {
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
    puts "eco round $round of $rounds"

    remove_fillers
    global_route -start_incremental
    set before [cell_state]

    # Cells that stand stay where they are; new and resized cells find room in
    # the space the fill left.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held [$inst getName]
        }
    }

    # Early register groups, once
    set clock_delays 0
    if {$round == 1 && $::env(ECO_CLOCK_EARLY_PS) > 0} {
        set sums {}
        set groups {}
        foreach pin [register_clock_pins] {
            set clock [get_full_name [lindex [get_property $pin clocks] 0]]
            set arrival [get_property $pin arrival_max_rise]
            dict lappend sums $clock $arrival
            set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
            dict lappend groups [list $clock [get_full_name $driver]] $arrival
        }
        dict for {key arrivals} $groups {
            lassign $key clock driver
            set all [dict get $sums $clock]
            set clock_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            if {$clock_mean - $group_mean <= $::env(ECO_CLOCK_EARLY_PS)} continue
            set cell [get_cells -of_objects [get_pins $driver]]
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set input A
            } elseif {[string match ICG* $master]} {
                set input CLK
            } else {
                puts "eco clock group behind $driver ($master) left early"
                continue
            }
            set dbu [$block getDbUnitsPerMicron]
            lassign [$inst getLocation] x y
            # The tree's cells are kept from repair, so the keep is lifted
            # around the insertion
            set kept [$inst isDoNotTouch]
            if {$kept} {
                unset_dont_touch $cell
            }
            insert_buffer -load_pins [get_pins "[get_full_name $cell]/$input"] \
                -buffer_cell $::env(ECO_CLOCK_DELAY_CELL) \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_clock_delay_$clock_delays -net_name eco_clock_delay_$clock_delays
            if {$kept} {
                set_dont_touch $cell
            }
            puts [format "eco clock delay ahead of %s: %d registers %.1f ps early" $driver [llength $arrivals] \
                [expr {$clock_mean - $group_mean}]]
            incr clock_delays
        }
    }
    puts "eco clock delay buffers: $clock_delays"

    # Hold cells on late paths
    set unpadded {}
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || [$inst isDoNotTouch]} continue
        set setup [get_property [get_pins $name/Y] slack_max]
        if {$setup ne "" && $setup < $::env(ECO_SETUP_MARGIN)} {
            lappend candidates [list $name $setup]
        }
    }
    foreach candidate [lsort -real -index 1 $candidates] {
        set name [lindex $candidate 0]
        set setup [get_property [get_pins $name/Y] slack_max]
        set hold  [get_property [get_pins $name/Y] slack_min]
        if {$setup eq "" || $hold eq "" || $setup >= $::env(ECO_SETUP_MARGIN)} continue
        if {$hold - [pin_delay $name/A $name/Y] < $::env(ECO_HOLD_MARGIN)} continue
        remove_buffers $name
        lappend unpadded $name
    }
    puts "eco hold cells taken off late paths: [llength $unpadded]"

    # Outputs of hardened blocks whose pin, extracted, sees more slew than
    # ECO_PIN_BUFFER_SLEW_PS get a buffer at the pin, which then drives the
    # net. Design repair mends such a net with buffers along its wire, and
    # left a partition's scan output with 10 fF of wire to its first buffer,
    # 247 ps of slew at the pin and a path 38 ps short. Only where
    # ECO_PIN_BUFFER_CELL names a cell, in the first round.
    set pin_buffers 0
    set pin_places {}
    if {$round == 1 && [info exists ::env(ECO_PIN_BUFFER_CELL)] && $::env(ECO_PIN_BUFFER_CELL) ne ""} {
        set dbu [$block getDbUnitsPerMicron]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} continue
                set name [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
                set pin [get_pins -quiet $name]
                if {$pin eq ""} continue
                set rise [get_property $pin slew_max_rise]
                set fall [get_property $pin slew_max_fall]
                if {$rise eq "" || $fall eq ""} continue
                set slew [expr {max($rise, $fall)}]
                if {$slew <= $::env(ECO_PIN_BUFFER_SLEW_PS)} continue
                lassign [$iterm getAvgXY] - x y
                insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $::env(ECO_PIN_BUFFER_CELL) \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name eco_pin_buffer_$pin_buffers -net_name eco_pin_buffer_$pin_buffers
                puts [format "eco pin buffer at %s: %.1f ps of slew" [get_full_name $pin] $slew]
                lappend pin_places $x $y
                incr pin_buffers
            }
        }
        # Cells that stand within 4 um of such a pin may move aside, so that
        # the buffer finds its place at the pin rather than where the fill
        # left room: in a full spine that was 37 um off, behind 10 fF of wire.
        set reach [expr {4 * $dbu}]
        foreach {x y} $pin_places {
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] isBlock]} continue
                if {[[$inst getMaster] getType] ne "CORE"} continue
                lassign [$inst getLocation] ix iy
                if {abs($ix - $x) <= $reach && abs($iy - $y) <= $reach} {
                    $inst setPlacementStatus PLACED
                }
            }
        }
    }
    puts "eco pin buffers: $pin_buffers"

    if {$::env(ECO_DESIGN_REPAIR)} {
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) \
            {*}$::env(REPAIR_TOOL_ARGS)
    }
    # Setup repair buffers long nets, and with the weakest inverters it left
    # INVx1 pairs across 100 um of the top's spine, whose edges broke the slew
    # limit once routed. ECO_SETUP_DONT_USE names the cells it may not take.
    set setup_dont_use [concat $::env(HOLD_DELAY_CELLS) $::env(ECO_SETUP_DONT_USE)]
    set_dont_use $setup_dont_use
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_TOOL_ARGS)
    unset_dont_use $setup_dont_use
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
        {*}$::env(ECO_TOOL_ARGS)

    # New nets are judged on placement estimates, so the design rules are
    # mended again after the timing repair.
    if {$::env(ECO_DESIGN_REPAIR)} {
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) \
            {*}$::env(REPAIR_TOOL_ARGS)
    }

    join_regions
    detailed_placement
    foreach name $held {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # ------------------------------------------------------------------------
    # Routing of what changed
    # ------------------------------------------------------------------------

    # Every net on a cell that is new, resized or moved loses its wires, so
    # that the router takes it afresh from the new guides.
    set after   [cell_state]
    set changed 0
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    set removed 0
    dict for {name state} $before {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco cells added or changed: $changed, removed: $removed, nets rerouted: [dict size $touched]"

    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

    for {set call 1} {$call <= $::env(DETAILED_ROUTE_CALLS)} {incr call} {
        detailed_route \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
            -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION) \
            -or_seed              $::env(DETAILED_ROUTE_SEED) \
            -output_drc           $reports/eco_drc.rpt \
            -verbose 1
        set faults [route_faults $reports/eco_drc.rpt]
        puts "eco detailed route call $call: $faults faults"
        if {$faults == 0} break
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    eco_extract eco_after
    eco_report "after repair round $round"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold_after.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $reports/eco_setup_after.rpt

save_stage $::env(ECO_TO)
