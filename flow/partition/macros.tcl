# ----------------------------------------------------------------------------
# macros.tcl
# Bank and age macro placement with halos
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common stage.tcl]

open_stage 1_floorplan.odb
source [file join [file dirname [info script]] geometry.tcl]

# Instances are found by master and ordered by the index in their names, so
# bank b is the one whose path holds the bank number first.
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

set banks [macros_of fakeregfile_128x64]
set ages  [macros_of fakeram7_64x256]
if {[llength $banks] != 8 || [llength $ages] != 2} {
    error "expected 8 banks and 2 age macros, found [llength $banks] and [llength $ages]"
}

# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------

# Pins are on the left edge (R0); MY turns them to the right. Each macro's
# pins face the region that holds its queue or the age unit.
set place(bank0) [list $bank_west_x  $column_north_y MY]
set place(bank1) [list $bank_west_x  $column_south_y MY]
set place(bank2) [list $row_x(2)     $bank_row_y     R0]
set place(bank3) [list $row_x(3)     $bank_row_y     MY]
set place(bank4) [list $row_x(4)     $bank_row_y     R0]
set place(bank5) [list $row_x(5)     $bank_row_y     MY]
set place(bank6) [list $bank_east_x  $column_north_y R0]
set place(bank7) [list $bank_east_x  $column_south_y R0]
set place(age0)  [list $age_west_x   $age_y          MY]
set place(age1)  [list $age_east_x   $age_y          R0]

set macros {}
foreach inst $banks index {0 1 2 3 4 5 6 7} { lappend macros bank$index $inst }
foreach inst $ages  index {0 1}             { lappend macros age$index  $inst }

# A bank's pins are 24 nm squares at its edge, 24 nm from the ends of its own
# M4 supply stripes. Where a vertical M3 or M5 track crosses the pin column,
# the router reached the pins by vias on that track and broke end-of-line
# spacing to the stripes (320 faults at bank 3, 35 at bank 4), so a bank
# moves west one site at a time until neither track crosses its pins. The age
# macros' pins are 36 nm wide, 60 nm from their stripes, and route clean.
set tracks {}
foreach layer {M3 M5} {
    lappend tracks {*}[[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
}

# x extent of the signal pins in the master, all of which share one column
proc pin_column {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            return [list [$box xMin] [$box xMax]]
        }
    }
}

proc track_in_pins {master x orient} {
    lassign [pin_column $master] pin_x0 pin_x1
    set origin [expr {round($x * $::dbu)}]
    if {$orient eq "MY"} {
        set width [$master getWidth]
        lassign [list [expr {$width - $pin_x1}] [expr {$width - $pin_x0}]] pin_x0 pin_x1
    }
    foreach track $::tracks {
        if {$track >= $origin + $pin_x0 && $track <= $origin + $pin_x1} {
            return 1
        }
    }
    return 0
}

foreach {name inst} $macros {
    lassign $place($name) x y orient
    set moved 0
    while {[string match bank* $name] && [track_in_pins [$inst getMaster] $x $orient]} {
        set x [expr {$x - $site_width}]
        incr moved
    }
    if {$moved} {
        puts "$name moves $moved sites west, off the tracks through its pins"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%-6s %-40s %9.3f %9.3f %s" $name [$inst getName] $x $y $orient]
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Keep standard cells a halo away from every macro, and cut the rows there.
set halo $::env(MACRO_HALO)
set die  [$block getDieArea]
foreach {name inst} $macros {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] / double($dbu) - $halo, [$die xMin] / double($dbu))}]
    set y0 [expr {max([$box yMin] / double($dbu) - $halo, [$die yMin] / double($dbu))}]
    set x1 [expr {min([$box xMax] / double($dbu) + $halo, [$die xMax] / double($dbu))}]
    set y1 [expr {min([$box yMax] / double($dbu) + $halo, [$die yMax] / double($dbu))}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

save_stage 2_macros.odb
