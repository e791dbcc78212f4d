# ----------------------------------------------------------------------------
# place.tcl
# Timing-driven global placement, repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common stage.tcl]

open_stage 6_2_stitch.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Settings that only a level's own make call gives (the final drop's, in
# flow/common/confirm.mk); unset, placement runs as the base was frozen.
#   PLACE_KEEP_RESIZE   the placer's -keep_resize_below_overflow; 0 keeps
#                       none of the repairs that the placer makes while the
#                       cells still overlap
#   PLACE_SETUP_MARGIN  setup is repaired to this margin on the placement,
#                       after the design repair and before legalization
proc place_setting {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return ""
}

set keep_resize {}
if {[place_setting PLACE_KEEP_RESIZE] ne ""} {
    set keep_resize [list -keep_resize_below_overflow [place_setting PLACE_KEEP_RESIZE]]
}
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) {*}$keep_resize

# Every switching port gets a buffer of its own, so that no port meets logic
# directly. The clocks get their trees later, and scan_en a buffer tree from
# repair behind its port buffer.
buffer_ports -inputs  -buffer_cell $::env(INPUT_BUFFER_CELL)
buffer_ports -outputs -buffer_cell $::env(OUTPUT_BUFFER_CELL)

estimate_parasitics -placement
repair_design
if {[place_setting PLACE_SETUP_MARGIN] ne ""} {
    repair_timing -setup -setup_margin [place_setting PLACE_SETUP_MARGIN]
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1                            > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                    > $reports/place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# ----------------------------------------------------------------------------
# Region density
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

# Standard-cell area over the free area of each region, taps and macros
# excluded from both.
proc region_density {name box} {
    lassign $box x0 y0 x1 y1
    set dbu [$::block getDefUnits]
    set cells 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        lassign [lmap value [$inst getLocation] { expr {$value / double($dbu)} }] x y
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set cells [expr {$cells + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set free 0.0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set rx0 [expr {max([$box xMin] / double($dbu), $x0)}]
        set rx1 [expr {min([$box xMax] / double($dbu), $x1)}]
        set ry0 [expr {[$box yMin] / double($dbu)}]
        set ry1 [expr {[$box yMax] / double($dbu)}]
        if {$rx1 <= $rx0 || $ry0 < $y0 || $ry1 > $y1} continue
        set free [expr {$free + ($rx1 - $rx0) * ($ry1 - $ry0)}]
    }
    format "%-8s %8.1f %8.1f %6.1f%%" $name $cells $free [expr {100 * $cells / max($free, 1)}]
}

set density [open $reports/place_regions.rpt w]
puts $density [format "%-8s %8s %8s %7s" region cells_um2 free_um2 density]
puts $density [region_density west   $west_region]
puts $density [region_density centre $centre_region]
puts $density [region_density age    $age_region]
puts $density [region_density east   $east_region]
close $density

write_def [file join $::env(RESULTS_DIR) 6_3_place.def]
save_stage 6_3_place.odb
