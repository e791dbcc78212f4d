# ----------------------------------------------------------------------------
# global_route.tcl
# Global route, repair on its wires and antennas
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common stage.tcl]

# Port delays count from the built tree from here on
set ::clock_tree_built 1
open_stage 7_cts.odb

set reports $::env(REPORTS_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router stops with an error on any overflow, so a saved stage has none
global_route -verbose -congestion_report_file $reports/groute_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route wires
# ----------------------------------------------------------------------------

# Hold kept its margin from the tree stage. Padding every end that falls
# inside that margin here cost a thousand delay cells, some on the bitmap
# return's late paths, so only ends that miss hold are repaired (the repair's
# own options in HOLD_TOOL_ARGS). The kit's delay cells (HB*) serve hold alone.
proc repair_on_routes {round} {
    estimate_parasitics -global_routing
    repair_design
    set_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing -hold -hold_margin $::env(GROUTE_HOLD_SLACK_MARGIN) {*}$::env(HOLD_TOOL_ARGS)

    detailed_placement
    check_placement -verbose

    global_route -start_incremental
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/groute_congestion_$round.rpt
    estimate_parasitics -global_routing
    puts "after repair round $round"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# The buffers of one round take new routes, which the next round repairs
for {set round 1} {$round <= $::env(GROUTE_REPAIR_ROUNDS)} {incr round} {
    repair_on_routes $round
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7's technology LEF holds no antenna rules, so the check finds nothing
# to repair. It stays in the flow so that a kit with rules is caught here.
set antenna_violations [check_antennas -report_file $reports/groute_antennas.rpt]
puts "antenna violations: $antenna_violations"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1                    > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators            > $reports/groute_electrical.rpt
report_check_types -max_delay -min_delay -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area

save_stage 8_groute.odb
