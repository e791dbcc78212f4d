# ----------------------------------------------------------------------------
# route_check.tcl
# Global route of the placed partition, not saved
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common stage.tcl]

open_stage 6_3_place.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every macro pin is an end of some net, so a clean route here also shows
# that the pins on the macros' M4 edges are reached.
global_route -verbose -congestion_report_file [file join $::env(REPORTS_DIR) route_congestion.rpt]

set block [ord::get_db_block]
set unrouted 0
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        incr macro_pins
        if {[llength [$net getGuides]] == 0} {
            incr unrouted
        }
    }
}
puts "macro pins on signal nets: $macro_pins, without a route guide: $unrouted"
if {$unrouted} {
    error "$unrouted macro pins are not reached"
}
