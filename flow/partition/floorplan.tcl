# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, tracks and pin plan of the partition
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common stage.tcl]

read_kit
read_verilog [file join $::env(RESULTS_DIR) synth.v]
link_design age_partition
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The strips above and below the rows keep the pins of the long edges clear
# of the M5 supply straps, which end at the core. The narrow strips at the
# short edges keep the rails off the die's edge, where they would become pins.
set width  $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set south  $::env(CORE_MARGIN_SOUTH)
set north  $::env(CORE_MARGIN_NORTH)
set side   $::env(CORE_MARGIN_SIDE)

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 [expr {$side + $width + $side}] [expr {$south + $height + $north}]] \
    -core_area [list $side $south [expr {$side + $width}] [expr {$south + $height}]]

source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] geometry.tcl]

proc bus {args} {
    set names {}
    foreach pattern $args {
        set bits [lmap port [get_ports $pattern] { get_full_name $port }]
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# Groups share the stretch of an edge in proportion to their pins, in order.
proc place_groups {edge x0 x1 groups} {
    set total 0
    foreach group $groups { incr total [llength $group] }
    set x $x0
    foreach group $groups {
        set next [expr {$x + ($x1 - $x0) * [llength $group] / double($total)}]
        set_io_pin_constraint -group -order -pin_names $group \
            -region [format "%s:%.3f-%.3f" $edge $x $next]
        set x $next
    }
}

# Pipe pins on the outer edge, over the centre channel where the hit ingress
# and the delete relay's output stage sit.
lassign $centre_region centre_x0 - centre_x1 -
place_groups top [expr {$centre_x0 + 1}] [expr {$centre_x1 - 1}] [list \
    [bus hit_valid* hit_index*] \
    [bus del_valid del_index*]]

# Spine pins on the inner edge, in front of the logic that serves them.
# The bitmap return gathers from all eight banks, so it and the sweep word
# that steers it take the middle of the edge. The age unit's ports flank it.
lassign $west_region west_x0 - west_x1 -
place_groups bottom [expr {$west_x0 + 1}] [expr {$west_x1 - 1}] [list \
    [bus clk_ring rst_ring_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*] \
    [bus scan_in\[8\] scan_out\[8\]] \
    [bus scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\] \
         scan_in\[2\] scan_out\[2\] scan_in\[3\] scan_out\[3\]] \
    [bus merged_valid merged_data*] \
    [bus learn_valid learn_kind* learn_index* learn_credit]]

lassign $age_region age_x0 - age_x1 -
place_groups bottom [expr {$age_x0 + 1}] [expr {$age_x1 - 1}] [list \
    [bus sweep_valid sweep_code* sweep_word* sweep_owner] \
    [bus clk rst_n] \
    [bus bitmap_valid bitmap_data*]]

lassign $east_region east_x0 - east_x1 -
place_groups bottom [expr {$east_x0 + 1}] [expr {$east_x1 - 1}] [list \
    [bus expiry_valid expiry_mask*] \
    [bus delete_valid delete_index*] \
    [bus scan_in\[4\] scan_out\[4\] scan_in\[5\] scan_out\[5\] \
         scan_in\[6\] scan_out\[6\] scan_in\[7\] scan_out\[7\]] \
    [bus scan_en test_mode]]

place_pins -hor_layers M4 -ver_layers M5

# The final drop keeps the base's pins where they are. The placer above
# chooses positions inside each group's stretch from the netlist, so the
# drop's run puts every pin back by the base's own plan (PIN_PLAN, written
# by scripts/pin_plan.py from the base's frozen floorplan).
if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
    source $::env(PIN_PLAN)
}

save_stage 1_floorplan.odb
