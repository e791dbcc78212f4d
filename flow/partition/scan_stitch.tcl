# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location, one clock each
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common stage.tcl]

open_stage 6_1_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Walks back from a clock pin through clock gates and buffers to the port.
proc clock_port {net} {
    for {set step 0} {$step < 32} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [lindex [lmap iterm [$driver getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                $iterm getNet
            }] 0]
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops(clk)      {}
set flops(clk_ring) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($port)]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    lappend flops($port) $inst
    set domain($inst) $port
}

# A synchronizer's first stage loads from another domain or from a reset
# port, through inverters and buffers at most. No chain may end there, or the
# scan output would carry a signal that has not been synchronized.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set step 0} {$step < 8} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {rst_n rst_ring_n}} {
                return 1
            }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq ""} {
            return 0
        }
        if {[info exists ::domain($source)]} {
            return [expr {$::domain($source) ne $::domain($inst)}]
        }
        if {![regexp {^(INV|BUF|HB)} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The main clock's flops are cut into strips of equal count from west to
# east. Each chain climbs the west half of its strip and comes back down the
# east half, so that both of its ends lie near the inner edge.
proc strip_order {insts} {
    set placed [lmap inst $insts { list $inst {*}[centre $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set half   [expr {[llength $placed] / 2}]
    set up     [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set down   [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

# The ring domain's flops form one chain, each link to the nearest flop left.
proc nearest_order {insts x y} {
    set left [lmap inst $insts { list $inst {*}[centre $inst] }]
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $left {
            lassign $entry - ex ey
            set distance [expr {abs($ex - $x) + abs($ey - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# Moves the last flop that is no synchronizer's first stage to the end.
proc safe_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index]]} {
            set inst [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $inst]]
        }
    }
    error "every flop of a chain is a synchronizer's first stage"
}

set main_chains $::env(SCAN_CHAINS_MAIN)
set by_x [lmap inst $flops(clk) { list $inst [lindex [centre $inst] 0] }]
set by_x [lmap entry [lsort -integer -index 1 $by_x] { lindex $entry 0 }]
set count [llength $by_x]
for {set chain 0} {$chain < $main_chains} {incr chain} {
    set first [expr {$chain * $count / $main_chains}]
    set last  [expr {($chain + 1) * $count / $main_chains - 1}]
    set order($chain) [safe_end [strip_order [lrange $by_x $first $last]]]
}

set ring_pin [lindex [[$block findBTerm scan_in\[$main_chains\]] getBPins] 0]
set ring_box [$ring_pin getBBox]
set order($main_chains) [safe_end [nearest_order $flops(clk_ring) [$ring_box xMin] [$ring_box yMin]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Scan flops have only QN, so each link inverts. A QN that drives nothing
# gets a net of its own for the link.
proc output_net {inst name} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# The tie cell that held a scan output low gives way to a buffer from the
# chain's last flop. Its name holds no brackets, which the extracted
# parasitics of sign-off failed to match to the netlist.
proc drive_scan_out {chain source} {
    set port scan_out\[$chain\]
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + 2160}]
    $buffer setPlacementStatus PLACED
}

set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first ... last"]
for {set chain 0} {$chain <= $main_chains} {incr chain} {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set link 0
    foreach inst $order($chain) {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst scan_link_${chain}_$link]
        incr link
    }
    drive_scan_out $chain $previous
    set clock $domain([lindex $order($chain) 0])
    puts $report [format "%-6d %-9s %6d  %s ... %s" $chain $clock [llength $order($chain)] \
        [[lindex $order($chain) 0] getName] [[lindex $order($chain) end] getName]]
}
close $report

# Scan-out buffers need their rails
global_connect

save_stage 6_2_stitch.odb
