# ----------------------------------------------------------------------------
# floorplan.tcl
# Top outline, partition placement, rows and pins
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_kit
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set partition [[ord::get_db] findMaster age_partition]
set partition_width  [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# Partitions start on a common multiple of the site width and of the M3, M5
# and M7 pitches, so that their pins stay on the top's tracks.
set column_pitch_grid 1.728
set row_height        0.270

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

set channel      $::env(CHANNEL_WIDTH)
set west_margin  $::env(WEST_MARGIN)
set edge_margin  $::env(EDGE_MARGIN)
set spine_height [snap_up $::env(SPINE_HEIGHT) $row_height]

# Both spine edges stand 12 nm off the 48 nm M4 grid. Below the north edge
# the first free M4 track is then 60 nm away, above the south edge 36 nm,
# which the router could not use beside the pins. The south margin is
# chosen with the partition's height, so that the south edge also lies
# 60 nm below its first free track (2.16 um for a partition 94.5 um tall).
set column_step [snap_up [expr {$partition_width + $channel}] $column_pitch_grid]
set west_edge   [snap_up $west_margin $column_pitch_grid]
set south_edge  [snap_up $::env(SOUTH_MARGIN) $row_height]
set spine_low   [snap_up [expr {$south_edge + $partition_height}] $row_height]
set spine_high  [expr {$spine_low + $spine_height}]

set die_width  [snap_up [expr {$west_edge + 3 * $column_step + $partition_width + $edge_margin}] $column_pitch_grid]
set die_height [snap_up [expr {$spine_high + $partition_height + $edge_margin}] $row_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list 0 0 $die_width $die_height] \
                     -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "Floorplan: die %.3f x %.3f um, partition %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]
puts [format "Floorplan: spine %.3f to %.3f um, column step %.3f um" $spine_low $spine_high $column_step]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# North row P0 to P3 upright, south row P4 to P7 mirrored, so that P(k) and
# P(k+4) share a column and both spine edges face the spine.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "age_partition"} continue
    set name [$inst getName]
    if {![regexp {^u_partition([0-7])$} $name -> index]} {
        error "unexpected partition instance $name"
    }
    set column [expr {$index % 4}]
    set x [expr {$west_edge + $column * $column_step}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $spine_high] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $south_edge] -orientation MX -exact
    }
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The top's logic lives in the spine, and the pipe ports' buffers in the
# bands along the north and south edges. Rows beside and between the
# partitions would be narrower than the tap spacing allows, so they go, and a
# halo keeps cells off the partitions' pins.
set halo       $::env(ROW_HALO)
set north_low  [expr {$spine_high + $partition_height}]
set bands [list \
    [list 0                              [expr {$south_edge - $halo}]] \
    [list [expr {$spine_low + $halo}]    [expr {$spine_high - $halo}]] \
    [list [expr {$north_low + $halo}]    $die_height]]

foreach row [$block getRows] {
    set box  [$row getBBox]
    set low  [expr {double([$box yMin]) / $dbu}]
    set high [expr {double([$box yMax]) / $dbu}]
    set inside 0
    foreach band $bands {
        lassign $band band_low band_high
        if {$low >= $band_low - 1e-6 && $high <= $band_high + 1e-6} {
            set inside 1
        }
    }
    if {!$inside} {
        odb::dbRow_destroy $row
    }
}

# ----------------------------------------------------------------------------
# Pipe pins
# ----------------------------------------------------------------------------

# Each pipe port stands on the die edge straight above or below the partition
# pin that it feeds, on that pin's own layer.
set die_box [$block getDieArea]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match pipe* $port]} continue
    set iterm ""
    foreach candidate [[$bterm getNet] getITerms] {
        if {[[[$candidate getInst] getMaster] getName] eq "age_partition"} {
            set iterm $candidate
        }
    }
    if {$iterm eq ""} {
        error "pipe port $port reaches no partition"
    }
    set box    [$iterm getBBox]
    set layer  [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
    set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width  [expr {double([$box dx]) / $dbu}]
    set length [expr {double([$box dy]) / $dbu}]
    if {[$box yMin] > ([$die_box yMax] / 2)} {
        set y [expr {double([$die_box yMax]) / $dbu}]
    } else {
        set y 0
    }
    place_pin -pin_name $port -layer [$layer getName] -location [list $x $y] \
              -pin_size [list $width $length] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# West pins
# ----------------------------------------------------------------------------

# Learn, notify, ring, clocks, resets and scan enter at the west end of the spine
set west_ports {}
foreach bterm [$block getBTerms] {
    if {![string match pipe* [$bterm getName]]} {
        lappend west_ports [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $west_ports -region "left:$spine_low-$spine_high"
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
           -min_distance 4 -min_distance_in_tracks

# The final drop keeps the base's pins where they are. The placer above
# chooses positions inside each group's stretch from the netlist, so the
# drop's run puts every pin back by the base's own plan (PIN_PLAN, written
# by scripts/pin_plan.py from the base's frozen floorplan).
if {[info exists ::env(PIN_PLAN)] && $::env(PIN_PLAN) ne ""} {
    source $::env(PIN_PLAN)
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

report_design_area
save_stage 1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
