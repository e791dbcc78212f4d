# ----------------------------------------------------------------------------
# global_route.tcl
# Top global route and repair on its wires
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
open_stage 5_cts.odb
source $::env(LAYOUT_TOOL_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GROUTE_ADJUSTMENT)

# The router stops with an error on any overflow, so a saved stage has none
global_route -verbose -congestion_report_file $reports/groute_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route wires
# ----------------------------------------------------------------------------

# Hold repair here pads only ends that miss (HOLD_TOOL_ARGS), since the tree
# stage left its margin everywhere else.
proc repair_on_routes {round} {
    estimate_parasitics -global_routing
    repair_design {*}$::env(REPAIR_TOOL_ARGS)
    repair_timing -setup -setup_margin $::env(GROUTE_SETUP_SLACK_MARGIN)
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing -hold -hold_margin $::env(GROUTE_HOLD_SLACK_MARGIN) {*}$::env(HOLD_TOOL_ARGS)
    set_dont_use $::env(HOLD_DELAY_CELLS)

    join_regions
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

for {set round 1} {$round <= $::env(GROUTE_REPAIR_ROUNDS)} {incr round} {
    repair_on_routes $round
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so this finds nothing to
# repair. It stays for a kit that has them.
puts "antenna violations: [check_antennas -report_file $reports/groute_antennas.rpt]"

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

save_stage 6_groute.odb
