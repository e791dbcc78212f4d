# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains stitched by location
# ----------------------------------------------------------------------------

source flow/common/stage.tcl
set_thread_count $::env(THREADS)

open_stage 4_1_place.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Walks back from a clock pin through clock gates and buffers to the port
proc clock_port {net} {
    for {set step 0} {$step < 32} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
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

# A synchronizer's first stage loads from the other domain or from a reset
# port, through buffers and inverters at most. No chain may end there.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set step 0} {$step < 8} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {rst_n rst_ring_n}} {
                return 1
            }
        }
        set source [driver_of $net]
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

proc safe_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {![first_stage $inst]} {
            return [concat [lreplace $order $index $index] [list $inst]]
        }
    }
    error "every flop of a chain is a synchronizer's first stage"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Chains 0 to 7 run through the eight partitions and end at the scan outputs
# unchanged, because each is already eight partition chains long. All of the
# top's main clock flops form chain 9, which runs east along the north half
# of the spine and comes back west along the south half, so that both of its
# ends lie at the west pins.
set placed [lmap inst $flops(clk) { list $inst {*}[centre $inst] }]
set middle [lindex [lsort -integer [lmap entry $placed { lindex $entry 2 }]] [expr {[llength $placed] / 2}]]
set north {}
set south {}
foreach entry $placed {
    if {[lindex $entry 2] >= $middle} {
        lappend north $entry
    } else {
        lappend south $entry
    }
}
set order(9) [lmap entry [concat [lsort -integer -index 1 $north] \
                                 [lsort -integer -decreasing -index 1 $south]] { lindex $entry 0 }]
set order(9) [safe_end $order(9)]

# The top's ring flops follow the partitions on chain 8, each link to the
# nearest flop left, starting at the last partition's scan output.
set chain8_in [[$block findBTerm scan_out\[8\]] getNet]
lassign [centre [driver_of $chain8_in]] x y
set left [lmap inst $flops(clk_ring) { list $inst {*}[centre $inst] }]
set order(8) {}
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
    lappend order(8) $inst
    set left [lreplace $left $best $best]
}
set order(8) [safe_end $order(8)]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The scan output port leaves the net it shares with the chain's input and
# joins the last flop's output, where the port buffer follows in placement.
# Scan flops have only QN, so each link inverts.
set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first ... last"]
foreach chain {8 9} {
    set port     [$block findBTerm scan_out\[$chain\]]
    set previous [$port getNet]
    $port disconnect

    # The net keeps the port's name otherwise, and the netlist would then
    # show two drivers on scan_out.
    $previous rename scan_chain_${chain}_head

    set link 0
    foreach inst $order($chain) {
        [$inst findITerm SI] connect $previous
        set iterm [$inst findITerm QN]
        set previous [$iterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_link_${chain}_$link]
            $iterm connect $previous
        }
        incr link
    }
    $port connect $previous

    puts $report [format "%-6d %-9s %6d  %s ... %s" $chain $domain([lindex $order($chain) 0]) \
        [llength $order($chain)] [[lindex $order($chain) 0] getName] [[lindex $order($chain) end] getName]]
}
close $report

global_connect

save_stage 4_2_stitch.odb
