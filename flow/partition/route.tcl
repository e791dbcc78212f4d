# ----------------------------------------------------------------------------
# route.tcl
# Detailed route, fill and supply connections
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common stage.tcl]

set ::clock_tree_built 1
open_stage 8_groute.odb

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Signal wires run on M2 to M6. M1 carries the cells' own pins, which the
# router still enters, and nothing passes above M6, where the top routes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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

# A call that stops with faults left is followed by another, which goes on
# from its wires.
for {set call 1} {$call <= $::env(DETAILED_ROUTE_CALLS)} {incr call} {
    detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION) \
        -or_seed              $::env(DETAILED_ROUTE_SEED) \
        -output_drc           $reports/route_drc.rpt \
        -verbose 1
    set faults [route_faults $reports/route_drc.rpt]
    puts "detailed route call $call: $faults faults"
    if {$faults == 0} break
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# Fill cells alone: decap cells placed after routing can break spacing to the
# wires, and every row must be filled for the well and layout checks.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 9_route.odb
