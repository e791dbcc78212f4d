# ----------------------------------------------------------------------------
# feed_points.tcl
# Supply feed points where M8 straps cross M7
# ----------------------------------------------------------------------------

# Usage: openroad -no_init -exit scripts/feed_points.tcl with TECH_LEF,
# SC_LEF, ADDITIONAL_LEFS, FEED_DEF, FEED_PITCH (um) and FEED_OUT in the
# environment. Writes the [power] sources of the sign-off configuration.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(FEED_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pitch [expr {round($::env(FEED_PITCH) * $dbu)}]

# The chip's M8 straps run east to west, VDD and VSS alternating at half the
# pitch, the first VDD strap half a pitch above the die's south edge.
set first(VDD) [expr {$pitch / 4}]
set first(VSS) [expr {$pitch * 3 / 4}]

set out [open $::env(FEED_OUT) w]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            if {[$wire getDY] < [$wire getDX]} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
    }
    if {![llength $straps]} {
        error "$name has no M7 strap"
    }

    # A point stands only where a strap of the net runs under the M8 strap
    set points {}
    set columns {}
    for {set y $first($name)} {$y < [$die yMax]} {incr y $pitch} {
        set seen {}
        foreach strap [lsort -integer -index 0 $straps] {
            lassign $strap x low high
            if {$y < $low || $y > $high || [dict exists $seen $x]} continue
            dict set seen $x 1
            dict set columns $x 1
            lappend points [format {["M7", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    puts "$name: [dict size $columns] M7 straps, [llength $points] feed points"
    puts $out "sources.$name = \["
    for {set index 0} {$index < [llength $points]} {incr index 4} {
        puts $out "    [join [lrange $points $index [expr {$index + 3}]] {, }],"
    }
    puts $out "\]"
}
close $out
